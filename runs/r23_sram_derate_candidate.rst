r23 Release 1.3.1 candidate: release 1.3's layout under the SRAM corner derate
==============================================================================

Release 1.3.1 keeps release 1.3's layout and signs it off with the SRAM
corner derate of run r19, in a configuration of its own,
``signoff/vitrel_dem-eco2-sram.toml``, which reads
``constraints/vitrel_dem_sram_derate.sdc`` after each mode's constraints.
Run r23 is its candidate: the new hand-off, the whole sign-off with
``--record`` and the project's checks, with the hold-closure report and the
SRAM report made again on the same layout. Afterwards the hand-off views of
releases 1.1, 1.2 and 1.3 were built again with the changed
``flow/views.tcl`` (``make handoff``, ``make eco-handoff``, ``make
eco2-handoff``), and ``signoff run CONFIG --only lock,rebuilt`` passed on
each of the three configurations (``PASS  rebuilt  10 of 10 items passed``),
so their committed views still stand.

How it was run
--------------

The run used commit 021640b in the main build folder, which held run r17's
stages. The hold-closure script, the checksum target and the GDS checksum
were changed while it ran and are in the records commit; neither the
sign-off nor the project's checks read them.
Every stage's input checksum was unchanged, so no stage of the base or of
either ECO ran again and the layout is run r17's, which release run r18
rebuilt byte for byte. It is not a run from an empty build folder::

    make sram-views-update
    make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10
    make hold-closure-eco2 RUN_LABEL=r18 HOLD_DOC=doc/hold_closure.rst
    make sram-corners-fault
    make handoff-checksums

The hand-off took 6 min 30 s, the sign-off 58 min with 10 jobs beside two
hold-closure runs of 2 min each, and the project's checks 9 min; the
whole ``make signoff`` took 67 min 27 s.

Sign-off
--------

Each check's own line, from the log (the other 20 checks passed too)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      10 of 10 items passed, 0 s
    PASS  electrical   19 of 19 items passed, 188 s
    PASS  slack        48 of 48 items passed, 190 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  frozen       6 of 6 items passed, 222 s
    PASS  sdc          23 of 23 items passed, 532 s
    PASS  rtl          7 of 7 items passed, 2050 s
    PASS  power        5 of 5 items passed, 2776 s
    PASS  ir           2 of 2 items passed, 2892 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vitrel_dem-eco2-sram: 31 passed; not applicable: levels, faults, record

The constraint check notes the timer's warning on the 2.05 derate::

    note: constraints/vitrel_dem_sram_derate.sdc:7: derating factor greater than 2.0.

.. list-table:: Slack at each corner, release 1.3's sign-off (r18) against release 1.3.1's (r23), ns
   :header-rows: 1

   * - Figure
     - r18, ``vitrel_dem-eco2``
     - r23, ``vitrel_dem-eco2-sram``
   * - setup, func, ss / tt / ff
     - +0.226 / +3.990 / +4.454
     - +0.226 / +3.639 / +4.103
   * - setup, shift, ss / tt / ff
     - +3.486 / +5.872 / +6.836
     - +3.486 / +5.872 / +6.836
   * - hold, func, ss / tt / ff
     - +0.257 / +0.138 / +0.057
     - +0.257 / +0.138 / +0.057
   * - hold, shift, ss / tt / ff
     - +0.311 / +0.138 / +0.057
     - +0.311 / +0.138 / +0.057

The worst path at ss stays the ACS clock-gate enable, which passes no
macro. At tt and ff the worst setup path becomes M4's read path, which the
derate takes from +3.990 to +3.639 ns at tt. Hold does not move, because
the SRAM inputs and read paths keep more margin than the worst register
paths. Power (87.6 mW) and IR drop (7.94 mV) are release 1.3's, as the
derate changes no activity.

Project checks
--------------

Every project check passed, with these closing lines::

    check_floorplan: all checks passed
    ok    flow/power_sources.toml matches the grid's feed points
    clock_report: all checks passed in mode func at ss_100C_1v60
    ... (and at tt and ff, and in shift mode at each corner)
    hold_share: passed
    scan: chain 7 ts   length 12 (10 falling) shifts in order
    reset_x: PASS
    check_models: every model agrees with flat timing
    check_spares: all checks passed, report in build/eco2/checks/spares.rpt
    sram_corners: ok every SRAM path meets constraints/vitrel_dem_sram_derate.sdc, worst slack 0.230 ns

The clock script, the hold-buffer share, the scan shift, the reset check and
the spare check read the layout alone and give release 1.3's figures
(clk_core 2.675 to 3.319 ns at ss, skew 0.644 ns). The model check compares
the new models with flat timing in 45 rows, all within 28 ps, as release
1.3's. The SRAM corner report gives the figures of run r19, and
``make sram-corners-fault`` failed it on a derate of 16.3 as it must.

``make sram-report-derated``, the SRAM report of release 1.3 with the
derate file read after each mode's constraints, gives for every buffered
input the same slews as run r17 (0 pins over 0.10 ns) and, into the SRAMs,
setup +5.054 / +7.002 / +7.717 ns at ss / tt / ff and hold +0.788 /
+0.380 / +0.230 ns in func mode, and setup +34.734 / +36.682 / +37.397 ns
with the same hold in shift mode, all at M5's csb pins (estimates; first
written as M6's, put right with run r24's records). It ran
after the records commit, on the same layout.

A short OpenSTA query on the same layout at ss in func mode, made for the
integration notes, puts TS_CLK's falling edge at 53.467 ns at its pin and
TS_DATA, TS_VALID and TS_SYNC at 54.264 to 54.508 ns, so the TS data change
0.80 to 1.04 ns after it (release 1.1's layout reads within 3 ps of this).
The query is not part of any make target.

The hand-off
------------

``make sram-views-update`` wrote the views into ``views/``. The LEF, the six
timing models and the chain definition are byte for byte release 1.3's in
``views/release-1.3/``, and the two SDC files differ in their header and in
the SRAM derate and SRAM clock pin uncertainty lines. The checksums of the
layout files (``make handoff-checksums``) equal those of release run r18's
files, taken in its build folder the same way::

    a02553b856a2df28d505b7444190d0c82b8e1407b6c2ecf7f16fc3eb8f20183a  vitrel_dem.def
    d7ac69929698b7ac36bca596149f28cb5fb23843e4ef497634d6b8a56af0ca90  vitrel_dem.v
    ac8fe88c1bbeff774f7f746309676aa6ec2fc650fd9ca11476b10b9647b5243e  vitrel_dem_ss_100C_1v60.spef without *DATE
    e5e49b17011c2149ec7e1194f50bb0e9dd961672b0b3d460659e2304fc00246b  vitrel_dem_tt_025C_1v80.spef without *DATE
    2d1a665526a7baf967f4b10a612360c0c1189d6647313eae060e1bb5019cce25  vitrel_dem_ff_n40C_1v95.spef without *DATE
    d3b8930574536d3d240c3ac335209fc3932226b4e2ff134cd9f92a66028d5c95  vitrel_dem.gds with its dates zeroed

The SPEF files of r17 and r18 differ only on their ``*DATE`` line. The GDS
files differ in the dates of all 690 library and structure headers, and not
only at byte 16 as release run r18's record states; with those dates zeroed
they are equal.

Hold closure
------------

The report was made again on this layout with the launching registers
measured at their clock pins (design review R37). On M2 at ss the registers
that launch into port 0 read 3.138 / 3.285 / 3.319 ns (41 clock pins), and
the latest of them, u_traceback.survivor_even.write_data_q[31]_reg/CLK, is
the clock script's latest clk_core sink (3.319 ns). Run r13's report had
3.661 to 4.152 ns at the registers' outputs.

.. list-table:: clk0 less the mean of its write registers, ns, run r23
   :header-rows: 1

   * - Macro
     - ss
     - tt
     - ff
   * - M1
     - -0.099
     - -0.036
     - -0.018
   * - M2
     - -0.099
     - -0.035
     - -0.017
   * - M3
     - -0.105
     - -0.038
     - -0.019
   * - M4
     - -0.110
     - -0.042
     - -0.022
   * - M5
     - +0.003
     - +0.019
     - +0.017
   * - M6
     - -0.108
     - -0.040
     - -0.021

Design review R25 gives clk0 0.05 ns ahead of its write registers' mean. It
is ahead on five macros at every corner, by about 0.10 ns at ss and 0.02 ns
at ff, and 3 to 19 ps behind on M5. SRAM input hold stays at +0.230 ns or
more at ff under the SRAM corner derate, so neither difference costs hold.

Empty-build trial
-----------------

To try the new make rules from nothing, ``make sram-handoff`` ran alone in a
fresh clone of commit f342669 with an empty build folder and nothing else
running. It rebuilt release 1.1's layout, release 1.2's ECO and release
1.3's tape-out ECO and wrote the hand-off in 81 min 31 s. Its DEF is release
run r18's byte for byte, its checksums file equals the one above line for
line, and the ten views it wrote equal the committed ones in ``views/``. No
sign-off ran on it.

What was not run
----------------

The run did not start from an empty build folder, and it is not the release
run. The SRAM corner report times func mode only. No metal-only fix was made
on the released layout.
