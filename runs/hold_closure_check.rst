Hold-closure report on a bad input and on r07
=============================================

The hold-closure report (``make hold-closure``) was first given a final
folder that held the r07 database, hold buffer list and the ss and ff SPEF
files, but no SPEF for tt_025C_1v80::

    make hold-closure RUN_LABEL=r07 FINAL_DIR=build/bad_final HOLD_DIR=build/hold_bad

Both tt sessions stopped before they read the database, make let the
sessions already running finish, and the target exited with status 2
without writing the report::

    FAIL  hold_closure: no file build/bad_final/vitrel_dem_tt_025C_1v80.spef
    FAIL  hold-closure func_tt_025C_1v80: exit 1 (124 is the time-out), log in build/hold_bad/func_tt_025C_1v80.log
    make: *** [flow/reports.mk:19: hold-closure] Error 2

The write step was also given a copy of the r07 session files in which one
line had an extra field. It stopped with exit status 1::

    FAIL  hold_closure: unparsed line 29 of build/hold_tamper/func_tt_025C_1v80.txt: class macro.M3 50 -0.255725 35 34 extra

The report was then run on the r07 final folder with the SRAM views that
the flow used, and wrote ``doc/hold_closure.rst``. The six sessions took
231 s with four at once, and one session alone takes about 2 minutes. Its
SRAM input figures agree with the sign-off of r07 to 2 ps. Sign-off extracts
its parasitics afresh, while the report reads the flow's SPEF files.

.. list-table:: Worst hold into survivor_odd (M3), func mode
   :header-rows: 1

   * - Corner
     - Report, r07 (ns, misses)
     - Sign-off, r07 (ns, misses)
   * - ss_100C_1v60
     - -0.221, 14
     - -0.223, 14
   * - tt_025C_1v80
     - -0.256, 34
     - -0.257, 34
   * - ff_n40C_1v95
     - -0.179, 35
     - -0.180, 35

Every other class meets hold at every corner in both modes, the closest
being core to core at ff_n40C_1v95 (+0.003 ns). The report's hold-buffer
total (350 buffers, 3,507.2 um2, 0.67%) equals the project's hold-buffer
check in r07. Of the clock arrivals, only the earliest clk_core register
(3.247 ns) and the latest SRAM clock pin (5.282 ns, M3 clk0) at
ss_100C_1v60 were compared with the project's clock script, and they are
equal. The report doesn't check the carrier loop's cycle count.
