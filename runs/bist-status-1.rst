bist-status-1: BIST_STATUS across a sample-domain reset
=======================================================

A capture of ``BIST_STATUS`` just after rst_smp_n fell could read done without the fail bits of
its run. The reset cleared done and the fail flags in one clk_smp edge, and the TAP's synchronized
done still read high for up to two tck edges, passing fail flags that were already zero. We
mended it in f558220: a reset lowers done and leaves the fail flags, which only a BIST start
clears.

The test (``make -C tests/bist_status test``) builds the RTL top in Verilator with bit 13 of
macro 7 stuck at 1, runs BIST from the TAP, and then captures ``BIST_STATUS`` with rst_smp_n
falling t before the Capture-DR edge, for t from 0 to 60 ns in 0.4 ns steps. Only 0x0202 and
0x0000 are accepted. We ran it on the RTL before the mend (``MBIST_RTL`` pointed at str_mbist.sv
of 19283fd) and after it (f558220):

.. code-block:: text

   bist_status: /tmp/old_mbist.sv
   t =  2.4 ns: BIST_STATUS 0002
   bist_status: 151 points, 6 old (0202), 44 cleared (0000), 101 bad
   BIST STATUS RESET FAIL: 101 bad points, 0 bad runs, 0 other errors

   bist_status: /work/main/rtl/str_mbist.sv
   bist_status: 151 points, 107 old (0202), 44 cleared (0000), 0 bad
   BIST STATUS RESET PASS: 151 points, 107 old, 44 cleared

.. list-table::
   :header-rows: 1

   * - RTL
     - old status
     - cleared
     - done without its fail bits
   * - 19283fd
     - t up to 2.0 ns
     - from 42.8 ns
     - 2.4 to 42.4 ns (101 points)
   * - f558220
     - t up to 42.4 ns
     - from 42.8 ns
     - none

The test's own guards were each seen to fail on altered copies: with no stuck bit every run's
first read is not 0x0202, with the reset never driven no point reads 0, and a hang ends at the
1 ms watchdog. A build that fails, or a missing ``MBIST_RTL`` file, fails the make target.

Not covered: the synchronizers are ideal two-flop models, so a change that lands on a tck edge
is never taken late, and the sweep of the reset against clk_smp comes only from the 0.4 ns steps.
The BIST harness in ``tests/mbist`` checks that the flags survive a reset and that the next
start clears them.
