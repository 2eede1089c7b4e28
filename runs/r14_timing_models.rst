r14 TS arcs in the timing models
================================

Release 1.1's functional models had no arcs for the TS outputs, and its shift
models gave TS_CLK delays that no path has (design review R30). Run r14's
hand-off models are written with the model constraint sets below, and the
project's model check compares every model with the flat timing of its
layout. The work was done on release 1.1's layout (run r13) and repeated on
run r14's. In the quoted lines, MODELS stands for the scratch folder that
held the trial models.

TS arcs in the functional models
--------------------------------

Cause
~~~~~

OpenROAD's ``write_timing_model`` relates a clock-to-output arc only to a
clock whose source is a port of the block. The TS output registers are
clocked by clk_ts, which the functional constraints define on the TS root mux
inside the block, and the outputs are timed against clk_ts_out on the TS_CLK
port. The release 1.1 models therefore have no arc to TS_DATA, TS_VALID and
TS_SYNC, and TS_CLK's two arcs are related to TS_CLK itself, which OpenSTA
ignores. The writer also removes every ``set_clock_latency -source`` while it
writes, and it can relate a falling-edge register only to a falling clock
edge, so no change to the hand-off constraints alone gives a rising_edge arc
from clk_core to the TS data.

Fix
~~~

``flow/views.tcl`` takes an optional ``MODEL_SDC``. With it set, each
functional model is written as before and then a second time in the same
session, with ``constraints/vitrel_dem_models_func.sdc`` read on top of the
hand-off constraints, and the pins that the constraint file names (TS_CLK,
TS_DATA[7:0], TS_VALID, TS_SYNC) are copied from the second model into the
first. The constraint file deletes clk_ts and clk_ts_out, so TS_CLK is timed
as the divider's output, and clocks the TS registers by an ideal generated
clock from the clk_core port with half a clk_core period of latency and the
measured clock slew at those registers. The views lines at ss::

    constraints: read constraints/vitrel_dem_models_func.sdc with 0 warnings
    views: took the arcs of TS_CLK from constraints/vitrel_dem_models_func.sdc
    views: took the arcs of TS_DATA[0] from constraints/vitrel_dem_models_func.sdc
    views: wrote MODELS/vitrel_dem_func_ss_100C_1v60.lib

With ``MODEL_SDC`` unset, the edited script wrote all six models of release
1.1's layout (func and shift at ss, tt and ff) byte for byte as the
committed release 1.1 views. With it set, the three functional models differ
from them only in the pins of TS_CLK, TS_SYNC, TS_VALID and TS_DATA[7:0].

.. list-table:: TS arcs of the functional models, release 1.1's layout, smallest load of the table (ns)
   :header-rows: 1

   * - Pin
     - Release 1.1
     - ss
     - tt
     - ff
   * - TS_CLK
     - rising_edge and falling_edge related to TS_CLK
     - clk_core rising_edge, rise 4.837, fall 5.095
     - 2.642, 2.743
     - 1.758, 1.814
   * - TS_DATA[0]
     - none
     - clk_core falling_edge, rise 11.940, fall 11.852
     - 9.164, 9.098
     - 8.073, 8.041
   * - TS_VALID
     - none
     - 11.944, 11.855
     - 9.165, 9.098
     - 8.073, 8.041

TS_CLK arcs in the shift models
-------------------------------

Cause
~~~~~

In shift mode ``constraints/vitrel_dem_shift.sdc`` holds test_mode at 1, so
the TS root mux passes clk_scan, and TS_CLK is a pin of clk_scan's propagated
tree. Like every other output it has only the blanket output delay of the
shift budget against clk_scan, which the writer sets aside while it writes.
The writer therefore sees TS_CLK as an output reached by clock edges, and each
edge reaches it in one direction only. The arrivals at TS_CLK at ss, with
the model session's constraints and without derates::

    (clk_scan ^) r 3.44:3.44 f ---:---
    (clk_scan v) r ---:--- f 23.59:23.59

The writer makes one arc for each clock edge that reaches an output and gives
it a rise and a fall delay, without asking whether that transition was
reached. For the missing one it writes whatever its table held. On the
falling edge that was zero, so the rise delay became 0 - 20 ns (-20.005 ns at
the smallest load), which puts the TS_CLK rise at the clk_scan rising edge.
On the rising edge it was a left-over figure that no path gives (a fall of
3.938 ns at ss, where the real fall follows the falling edge by 3.529 ns).
That fall lies between the real rise and the real fall, so it was never the
worst arrival and no slack showed it. Later OpenSTA sources write only the
transitions that were reached. The block's constraints and the hand-off SDC
are not at fault.

Fix
~~~

``constraints/vitrel_dem_models_shift.sdc`` is read through the same
``MODEL_SDC`` input of ``flow/views.tcl``, on top of the shift hand-off
constraints in the second writing. It deletes clk_scan and names TS_CLK in
``::model_ports``. With clk_scan an ordinary input, the writer times TS_CLK as
a path from the clk_scan pin and gives it one combinational arc,
positive_unate, with the real rise and fall delays. A chip timer carries
clk_scan through it onto TS_CLK. In a wrapper at ss, a flop clocked from
TS_CLK was clocked by clk_scan with 3.375 ns of insertion. The views lines at
ss::

    constraints: read constraints/vitrel_dem_models_shift.sdc with 0 warnings
    views: took the arcs of TS_CLK from constraints/vitrel_dem_models_shift.sdc
    views: wrote MODELS/vitrel_dem_shift_ss_100C_1v60.lib

Each new shift model differs from release 1.1's only in the pin of TS_CLK.
The other 84 pins and everything outside the pins are the same text. With
``MODEL_SDC`` unset, ``flow/views.tcl`` again wrote all six models of release
1.1's layout byte for byte as ``views/release-1.1/``. The functional models
written with ``constraints/vitrel_dem_models_func.sdc`` are the same as those
of the section above.

.. list-table:: TS_CLK arcs of the shift models, smallest load of the table (ns)
   :header-rows: 1

   * - Corner
     - Release 1.1 rising_edge, rise and fall
     - Release 1.1 falling_edge, rise and fall
     - Release 1.2 combinational, rise and fall
   * - ss_100C_1v60
     - 3.362, 3.938
     - -20.005, 3.529
     - 3.362, 3.529
   * - tt_025C_1v80
     - 1.845, 2.178
     - -20.003, 1.918
     - 1.845, 1.918
   * - ff_n40C_1v95
     - 1.208, 1.458
     - -20.002, 1.255
     - 1.208, 1.255

.. list-table:: TS_out hold in shift mode, model against flat timing (ns)
   :header-rows: 1

   * - Corner
     - Flat
     - Release 1.1 model
     - Release 1.2 model
   * - ss_100C_1v60
     - 0.628
     - -2.733
     - 0.634
   * - tt_025C_1v80
     - 0.302
     - -1.543
     - 0.304
   * - ff_n40C_1v95
     - 0.166
     - -1.042
     - 0.168

Model check
-----------

``scripts/check_models.tcl`` times each model in a wrapper and the routed
netlist with its SPEF, one mode and corner a fresh ``sta`` session, with the
integration notes' constraints and no derates, and compares the worst slack
of each port group. Run on release 1.1's final folder with the three new
functional models and the three new shift models, four sessions side by
side::

    group     mode   corner         setup model  setup flat  hold model  hold flat  difference   limit  verdict
    ---------------------------------------------------------------------------------------------------------
    ADC_in    func   ss_100C_1v60        10.001       9.987       0.992      1.012      -0.020   0.347  ok
    SM_in     func   ss_100C_1v60         4.024       4.006       0.982      1.005      -0.023   0.240  ok
    SM_out    func   ss_100C_1v60         5.052       5.058       0.851      0.838      +0.013   0.240  ok
    TS_out    func   ss_100C_1v60        26.523      26.522      38.934     38.920      +0.014   1.920  ok
    TS_CLK    func   ss_100C_1v60         4.917       4.894       4.917      4.890      +0.026   1.920  ok
    RING_in   func   ss_100C_1v60        25.663      25.650       1.365      1.385      -0.020   1.000  ok
    RING_out  func   ss_100C_1v60        26.301      26.305       0.967      0.959      +0.008   1.000  ok
    ADC_in    func   tt_025C_1v80        10.259      10.250       1.038      1.046      +0.008   0.347  ok
    SM_in     func   tt_025C_1v80         5.079       5.069       0.474      0.485      -0.011   0.240  ok
    SM_out    func   tt_025C_1v80         5.801       5.805       0.427      0.421      +0.006   0.240  ok
    TS_out    func   tt_025C_1v80        27.288      27.288      38.411     38.404      +0.006   1.920  ok
    TS_CLK    func   tt_025C_1v80         2.689       2.678       2.689      2.677      +0.011   1.920  ok
    RING_in   func   tt_025C_1v80        26.616      26.608       0.683      0.692      -0.009   1.000  ok
    RING_out  func   tt_025C_1v80        26.893      26.894       0.498      0.494      +0.004   1.000  ok
    ADC_in    func   ff_n40C_1v95        10.299      10.294       1.104      1.109      +0.005   0.347  ok
    SM_in     func   ff_n40C_1v95         5.456       5.449       0.283      0.288      +0.006   0.240  ok
    SM_out    func   ff_n40C_1v95         6.100       6.101       0.272      0.268      +0.004   0.240  ok
    TS_out    func   ff_n40C_1v95        27.565      27.565      38.251     38.244      +0.007   1.920  ok
    TS_CLK    func   ff_n40C_1v95         1.792       1.786       1.792      1.786      +0.006   1.920  ok
    RING_in   func   ff_n40C_1v95        26.933      26.929       0.462      0.466      +0.005   1.000  ok
    RING_out  func   ff_n40C_1v95        27.110      27.111       0.320      0.318      +0.002   1.000  ok
    ADC_in    shift  ss_100C_1v60        28.114      28.100       1.354      1.374      -0.020   0.800  ok
    SM_in     shift  ss_100C_1v60        28.021      28.002       0.985      1.008      -0.023   0.800  ok
    SM_out    shift  ss_100C_1v60        28.455      28.461       0.848      0.835      +0.013   0.800  ok
    TS_out    shift  ss_100C_1v60         7.980       7.986       0.634      0.628      +0.006   0.800  ok
    RING_in   shift  ss_100C_1v60        28.141      28.127       1.388      1.408      -0.020   0.800  ok
    RING_out  shift  ss_100C_1v60        28.824      28.827       0.945      0.937      +0.008   0.800  ok
    scan_in   shift  ss_100C_1v60         8.117       8.095       0.739      0.767      -0.028   0.800  ok
    scan_out  shift  ss_100C_1v60        26.797      26.806       1.227      1.220      -0.009   0.800  ok
    ADC_in    shift  tt_025C_1v80        29.020      29.011       0.752      0.760      +0.008   0.800  ok
    SM_in     shift  tt_025C_1v80        29.081      29.071       0.472      0.483      -0.011   0.800  ok
    SM_out    shift  tt_025C_1v80        29.199      29.203       0.429      0.423      +0.006   0.800  ok
    TS_out    shift  tt_025C_1v80         9.012       9.015       0.304      0.302      +0.003   0.800  ok
    RING_in   shift  tt_025C_1v80        29.028      29.021       0.770      0.779      -0.009   0.800  ok
    RING_out  shift  tt_025C_1v80        29.480      29.481       0.410      0.406      +0.004   0.800  ok
    scan_in   shift  tt_025C_1v80         8.909       8.898       0.448      0.461      -0.013   0.800  ok
    scan_out  shift  tt_025C_1v80        28.325      28.331       0.566      0.563      -0.005   0.800  ok
    ADC_in    shift  ff_n40C_1v95        29.339      29.335       0.539      0.543      +0.005   0.800  ok
    SM_in     shift  ff_n40C_1v95        29.459      29.452       0.280      0.285      +0.006   0.800  ok
    SM_out    shift  ff_n40C_1v95        29.497      29.498       0.275      0.271      +0.004   0.800  ok
    TS_out    shift  ff_n40C_1v95         9.405       9.407       0.168      0.166      -0.002   0.800  ok
    RING_in   shift  ff_n40C_1v95        29.352      29.347       0.543      0.548      +0.005   0.800  ok
    RING_out  shift  ff_n40C_1v95        29.692      29.693       0.239      0.237      +0.002   0.800  ok
    scan_in   shift  ff_n40C_1v95         9.275       9.267       0.295      0.302      +0.008   0.800  ok
    scan_out  shift  ff_n40C_1v95        28.975      28.978       0.343      0.341      -0.004   0.800  ok
    check_models: every model agrees with flat timing

Every row passes. The largest difference is 28 ps (scan_in hold at ss), and
the TS_CLK rows of shift mode, inside TS_out, are now within 6 ps of flat
timing. With the release 1.1 shift models the same run failed TS_out in shift
mode at all three corners, as the table above gives.

Failing demonstration
---------------------

``tests/faults/dropped_ts_arc.sh`` copies the models, removes the TS_SYNC
timing group from the ss functional model and runs the check on the copy. It
passes when the check fails and names TS_SYNC. Run again on the new models,
every one of the 45 rows passed and only the missing arc failed::

    dropped_ts_arc: removed the TS_SYNC arc from MODELS/vitrel_dem_func_ss_100C_1v60.lib
    no arc in the model for TS_SYNC (setup, func, ss_100C_1v60)
    no arc in the model for TS_SYNC (hold, func, ss_100C_1v60)
    check_models: FAIL 2 timed ports without an arc in the model
    dropped_ts_arc: the check failed on the missing TS_SYNC arc, as it must

The script reads ``VIEWS_DIR`` from the environment, as the make rule sets
it. Run without it, every flat session stopped with ``check_models: FAIL
VIEWS_DIR is not set`` and the script failed.

The check also failed, with its message and exit status 1, on a missing
model file, an unset ``MODEL_DIR``, a model cut short, a result line that
doesn't parse and a missing result file.

On release 1.2's layout
-----------------------

``make check-models`` on run r14's hand-off models and layout passed every
row, with the largest difference 28 ps (scan_in hold at ss, as on release
1.1's layout), and ``make check-models-fault`` on the same models failed as
it must::

    check_models: wrote build/eco/check_models/check_models.rpt
    check_models: every model agrees with flat timing

    no arc in the model for TS_SYNC (setup, func, ss_100C_1v60)
    no arc in the model for TS_SYNC (hold, func, ss_100C_1v60)
    check_models: FAIL 2 timed ports without an arc in the model
    dropped_ts_arc: the check failed on the missing TS_SYNC arc, as it must

Not checked
-----------

The chip-level TS lines of the integration notes were timed only in OpenSTA,
on the model in a wrapper. Both sides of the check run without derates and
without clock uncertainty. The writer gives each arc one table, which a
timer uses for both setup and hold; the check shows hold agreeing with flat
timing, but no separate minimum table is written.
