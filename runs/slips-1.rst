SLIPS across a reset (slips-1)
==============================

A reset or BIST start cleared the slip count's Gray register in one clk_smp edge, so up to 16 bits
changed at once into their own synchronizers. With bits 15:8 arriving 300 ps after bits 7:0, a
read around the reset could decode a mix: 511 after 341, which is Gray 0x100.

The fix (26099ed) keeps the Gray register through the reset and clears it 16 clk_smp cycles after
the reset ends. A slip reset flag, from its own flop through its own ``str_sync``, rises with the
reset and falls 16 cycles after the clear, and ``SLIPS`` reads 0 while pclk sees it. The flag
therefore leads and trails the many-bit change by 14.5 ns, against a pclk period of 5 ns and the
909 ps bound on each crossing path.

tests/slips simulates ``str_apb_regs`` in Icarus. Its ``str_sync`` model delays each bit into the
real synchronizer (bits 15:8 late by 300 ps, the reverse, or 0 to 900 ps at random), and two of the
three runs take half of all changes one pclk edge late, as a synchronizer that went metastable
would. Each run makes 500 resets of 1 to 6 cycles, 640 to 660 cycles (a BIST run) or two in a row,
at counts of 341 and 43,690, and reads ``SLIPS`` by APB in every pclk cycle.

.. list-table::
   :header-rows: 1

   * - RTL
     - run 1 (pclk phase 1.3 ns)
     - run 2 (3.85 ns, late capture)
     - run 3 (0.2 ns, late capture)
   * - 25fbca1
     - FAIL, 48 of 43,062 reads torn
     - FAIL, 536 of 44,097
     - FAIL, 530 of 41,967
   * - 26099ed
     - PASS
     - PASS
     - PASS

The test also fails on copies of the new file with ``SLIPS`` stuck at 0, without the read mask,
with the clear 3 cycles after the flag and with the flag falling 5 cycles after the clear. Leads
and lags of 6 or 7 cycles still pass, in line with the 5.9 ns they give. Without late capture a
lead of one cycle would pass, since a simulation has no metastability.

The slip count can first change about 245 cycles after a reset ends, so it is 0 when the Gray
register follows it again. The Gray register is not reset and is unknown in simulation until 16
cycles after the first reset; the four-state check reads ``SLIPS`` later and passes.
