r19 SRAM timing at the slow and fast corners
============================================

Release 1.3 was signed off with the six SRAM macros derated by 10% late and
early with ``-cell_delay`` at every corner. OpenSTA derates a check arc only
by ``-cell_check``, so the 10% reached clock-to-dout and not the macros'
setup and hold, and no document gave its basis. The kit's only views of
these macros are typical (1.80 V, 25 C). This run times the macros of
release 1.3's final layout (release run r18's, rebuilt byte for byte in the
main build folder) under several derates, measures the corner ratios of the
layout's own standard cells, and reads the kit's corner views of the smaller
sram_1rw1r_32_256_8. It decided the SRAM corner derate of the specification.

How it was run
--------------

::

    make sram-corners SRAM_CORNERS_DIR=build/release-1.3.1/sram_corners_r19

The target runs ``eco/release-1.3.1/sram_views.py`` on the kit's seven views
of the smaller macro, then ``eco/release-1.3.1/sram_corners.tcl`` in one
OpenSTA session a corner (func mode, the final netlist with its own SPEF,
release 1.3's SRAM views, ``constraints/vitrel_dem_func.sdc``), and a fourth
session with the tt_100C_1v80 standard cells on the tt parasitics. Each
session times the macros under the fixed cases, then under
``constraints/vitrel_dem_sram_derate.sdc`` as sign-off reads it, and fails if
any SRAM path misses there. The ss session also finds, for each macro, the
clock-to-dout multiple at which its worst read path reaches zero slack: each
dout1 bit gives the multiple at which its own worst path runs out, the
smallest is set on the macro alone, and the slack is timed there. The whole
target took 65 s.

Shift mode was not timed here. A shift-mode session did not end after an
hour in the read-path query and was stopped, so shift mode rests on
sign-off's slack check under the new configuration (run r23).

Standard cells between corners
------------------------------

.. list-table:: Named paths (eco/release-1.3.1/ratio_paths.txt), func mode
   :header-rows: 1

   * - Path
     - Clock at the launching pin, ss / tt / ff (ns)
     - Data from that pin, ss / tt / ff (ns)
     - Ratios to tt, clock and data
   * - acs_setup
     - 3.039 / 1.744 / 1.183
     - 10.390 / 5.512 / 3.484
     - ss 1.743, 1.885; ff 0.678, 0.632
   * - reset_fanout
     - 2.826 / 1.607 / 1.092
     - 8.657 / 5.009 / 3.353
     - ss 1.759, 1.728; ff 0.680, 0.669
   * - sram_address
     - 3.080 / 1.760 / 1.202
     - 1.067 / 0.531 / 0.337
     - ss 1.750, 2.009; ff 0.683, 0.635

At tt_100C_1v80 the same paths read 1.762, 1.627 and 1.777 ns of clock and
5.406, 4.896 and 0.535 ns of data, 0.98 to 1.01 times tt. The largest slow
ratio is 2.009 and the smallest fast one 0.632, so the derate takes 2.05
late and 0.60 early.

The smaller macro's views
-------------------------

::

    view              clock-to-dout    ratio to TT    setup     hold    pulse
    TT_1p8V_25C      0.449..0.595    1.000..1.000     0.165   -0.052   0.0595
    SS_1p8V_25C      0.494..0.654    1.099..1.100     0.165   -0.052   0.0655
    FF_1p8V_25C      0.404..0.535    0.899..0.900     0.165   -0.052   0.0535
    TT_1p7V_25C      0.476..0.630    1.059..1.060     0.165   -0.052   0.0630
    TT_1p9V_25C      0.426..0.563    0.946..0.949     0.165   -0.052   0.0565
    TT_1p8V_0C       0.343..0.455    0.764..0.766     0.165   -0.052   0.0455
    TT_1p8V_100C     5.919..7.834   13.166..13.184    0.165   -0.052   0.7835
    ss_100C_1v60: process 1.100 x voltage 1.122 x temperature 13.175 = 16.261
    ff_n40C_1v95: process 0.899 x voltage 0.922 x temperature 0.498 = 0.413
    setup and hold differ between views: no

Process, voltage and temperature are taken as independent factors, and
beyond the views voltage and temperature go on at a constant factor a step.
The 100 C view is thirteen times TT where the layout's standard cells move
by 2% between 25 C and 100 C, and the 0 C view moves the other way by 24%
for 25 degrees, so the temperature views cannot be combined with any
confidence. The process and voltage views alone give 1.23 at ss.

SRAM paths
----------

The M5 and M6 rows of the two tables below first carried each other's
figures: they were filled in the report's order of instance names, in
which ``u_ts_fifo.packet_buffer_high`` (M6) comes before
``u_ts_fifo.packet_buffer_low`` (M5). They were put right with release run
r24's records, against the report's instance names.

.. list-table:: Worst slack at ss (read setup, input setup) and ff (read hold, input hold), ns (estimates)
   :header-rows: 1

   * - Macro
     - Signed off (1.10 / 0.90 on delays)
     - Same 10% on checks too
     - Small macro's views (16.26 late, 0.41 early, on delays)
     - Adopted derate file
   * - M1
     - +4.591, +8.956, +6.229, +0.276
     - +4.591, +8.946, +6.229, +0.270
     - -1.394, +8.956, +6.059, +0.276
     - +4.236, +6.328, +6.124, +0.251
   * - M2
     - +3.867, +9.487, +6.349, +0.276
     - +3.867, +9.476, +6.349, +0.271
     - -2.498, +9.487, +6.165, +0.276
     - +3.487, +6.859, +6.237, +0.251
   * - M3
     - +3.793, +9.286, +6.298, +0.267
     - +3.793, +9.276, +6.298, +0.262
     - -2.628, +9.286, +6.128, +0.267
     - +3.450, +6.658, +6.193, +0.242
   * - M4
     - +2.903, +9.098, +6.681, +0.285
     - +2.903, +9.088, +6.681, +0.280
     - -3.335, +9.098, +6.473, +0.285
     - +2.550, +6.470, +6.552, +0.260
   * - M5
     - +3.641, +7.682, +6.350, +0.255
     - +3.641, +7.672, +6.350, +0.250
     - -3.751, +7.682, +6.158, +0.255
     - +3.218, +5.054, +6.232, +0.230
   * - M6
     - +3.672, +7.987, +6.348, +0.269
     - +3.672, +7.977, +6.348, +0.263
     - -3.060, +7.987, +6.157, +0.269
     - +3.276, +5.359, +6.230, +0.244

The read paths launch on clk1's falling edge and are captured at the next
rising edge, so they have about 6 ns less the clock-to-dout, and the
adopted derate costs them 0.34 to 0.42 ns at ss. The input setup falls by
about 2.6 ns under the adopted file, of which 2.52 ns is the mode's largest
setup uncertainty that the SRAM clock pins take (see below) and the rest the
late check derate on the 0.103 ns setup arc. The hold at the SRAM inputs
falls by 0.025 ns, the added hold uncertainty.

.. list-table:: Clock-to-dout multiple at which the worst read path reaches zero, ss
   :header-rows: 1

   * - Macro
     - Multiple
     - Bit
   * - M1
     - 12.76
     - dout1[15]
   * - M2
     - 10.74
     - dout1[23]
   * - M3
     - 10.28
     - dout1[25]
   * - M4
     - 8.84
     - dout1[1]
   * - M5
     - 8.71
     - dout1[23]
   * - M6
     - 9.48
     - dout1[9]

The hold arcs
-------------

The first derate file also set ``-early -cell_check 0.60``, which scales the
macros' negative hold arcs (-0.056 ns) toward zero and so tightens them.
Sign-off's constraint check failed it::

    FAIL  sdc          21 of 23 items passed, 174 s
            fail derate/func: sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check, ...: the derate helps, by 40%

The second file put the tightening into the hold uncertainty of the twelve
SRAM clock pins (0.075 ns), with the clock's own setup uncertainty repeated
there, because a pin's uncertainty replaces its clock's for setup too (with
a hold value alone the SRAM input setup gained 0.36 ns). Sign-off then held
the pins' 0.36 ns to every clock of the mode::

    fail uncertainty/func: clk_adc setup: 0.36 ns (above 0 and at least 0.52); clk_ring setup: 0.36 ns
    (above 0 and at least 1.5); clk_ts setup, clk_ts_out setup: 0.36 ns (above 0 and at least 2.88)

The file as adopted gives the pins the mode's largest setup uncertainty
(2.88 ns in func mode, 1.2 ns in shift mode), and the constraint check
passes (``PASS  sdc  23 of 23 items passed``). OpenSTA warns that 2.05 is
above 2.0 (Warning 469) wherever the file is read, and the hand-off views'
session accepts that warning alone.

The check was seen to fail on a bad input with ``make sram-corners-fault``,
which runs it on a copy of the derate file with 16.3 late on clock-to-dout
(run r23).

What was not run
----------------

Shift mode, setup at ff and hold at ss were not timed by this report. The
ratios come from three paths, not from every cell type. No characterisation
of the macros was made, so every SRAM figure here rests on the typical view
scaled and is an estimate.
