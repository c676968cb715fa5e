Sorrento-STR interface
======================

This note gives what is seen at the ports and registers of ``sorrento_str``, with the outcome
wherever two requests meet on one address or resource. The data path and its arithmetic are in
the specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - description
   * - ``clk_smp``
     - in
     -
     - sample clock, 1.1 GHz
   * - ``rst_smp_n``
     - in
     - async
     - sample-domain reset, active low
   * - ``s_axis_tdata[79:0]``
     - in
     - clk_smp
     - four samples, lane k in bits 20k+19:20k, I in the low 10 bits
   * - ``s_axis_tvalid``
     - in
     - clk_smp
     - word valid; there is no tready
   * - ``m_axis_tdata[47:0]``
     - out
     - clk_smp
     - symbol 0 in bits 23:0, symbol 1 in bits 47:24, I in the low 12 bits
   * - ``m_axis_tkeep[5:0]``
     - out
     - clk_smp
     - 111 in bits 2:0 for symbol 0 and in bits 5:3 for symbol 1
   * - ``m_axis_tvalid``
     - out
     - clk_smp
     - at least one symbol in the beat; there is no tready
   * - ``pclk``
     - in
     -
     - APB clock, 200 MHz
   * - ``presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB3 response
   * - ``tck``, ``tms``, ``tdi``
     - in
     - tck
     - JTAG, 50 MHz
   * - ``trst_n``
     - in
     - async
     - TAP reset, active low
   * - ``tdo``
     - out
     - tck falling
     - JTAG data out, held low while ``test_mode`` is high
   * - ``test_mode``
     - in
     - static
     - scan test mode
   * - ``scan_en``
     - in
     - tester
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - tester
     - 16 scan chains, ``scan_out`` low while ``test_mode`` is low

Sample stream
-------------

Every rising edge of ``clk_smp`` after the end of reset takes one word, valid or not. The first
word taken after reset is the one presented at the third rising edge of ``clk_smp`` after
``rst_smp_n`` rises. Words presented earlier are dropped, because no port accepts a transfer while
the logic behind it is in reset. Data in a word with ``s_axis_tvalid`` low may take any value.

Symbols leave in order. A symbol placed in word w leaves in the beat registered at the 126th
rising clk_smp edge after the edge that takes word w, at every tap count. A beat carries zero, one or two symbols, and a lone symbol is always symbol 0. Bits of
an absent symbol are zero. A symbol whose interpolator taps cover a word received with
``s_axis_tvalid`` low is dropped.

No symbols leave until a configuration with ``ENABLE`` set has been applied. A configuration is
applied at a block boundary (every 64 words). After ``rst_smp_n`` or a BIST run, the first block
that can use a configuration written before or during it is block 1 (for a BIST run, with
``pclk`` running as Starting BIST requires).

APB registers
-------------

APB3 with no wait states once ``presetn`` has been released for two ``pclk`` cycles. While the
APB side is in reset, ``apb_pready`` is low, and it rises at the third rising edge of ``pclk``
after ``presetn`` rises. A transfer started in the first cycle after ``presetn`` rises therefore
waits until the internal reset has ended and then completes normally.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x53545231 (release 1.1), 0x53545232 (revision B)
     - block identifier; the last character gives the revision
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0
     - bit 0 ``ENABLE``: place and emit symbols
   * - 0x008
     - ``RATE``
     - RW
     - 0x400000
     - bits 23:0 rate ratio R, unsigned 4.20 samples per symbol
   * - 0x00C
     - ``GAIN``
     - RW
     - 0x4
     - bits 2:0 smoothing shift k: the block sums are smoothed with gain 2^-min(k, 4) and, above
       4, their angle with 2^-k
   * - 0x010
     - ``STATUS``
     - RO
     - 0x6
     - bit 0 ``LOCKED``, bit 1 ``CONFIG_PENDING``, bit 2 ``SMP_RESET``
   * - 0x014
     - ``SLIPS``
     - RO
     - 0x0
     - bits 15:0 slip count since the last sample-domain reset or BIST run, wrapping

Unused bits read as zero and ignore writes.

- A write of ``RATE`` whose bits 23:0 are below 0x3FC28F or above 0x403D71 is refused: the
  register keeps its value and ``apb_pslverr`` is high in the access phase. Bits 31:24 take no
  part in the check. The accepted range is derived in the specification (Accepted rate range).
- A write to ``ID``, ``STATUS`` or ``SLIPS`` has no effect and completes with ``apb_pslverr``
  high. So does any access to an offset not in the table, a misaligned one included, and a read
  there returns zero.
- ``CONFIG_PENDING`` is high from a write that changes ``CTRL``, ``RATE`` or ``GAIN`` until the
  sample domain has captured the new set. It is also high after either reset, and while BIST runs
  and after it, until the whole set has been captured again. ``SMP_RESET`` is high while the sample domain is in reset or running
  BIST, seen through a synchronizer. ``LOCKED`` and ``SLIPS`` are seen through synchronizers and
  lag the sample domain by up to four ``pclk`` cycles.
- ``LOCKED`` shows that the last four loads each moved the position by less than half a sample.
  It does not show that a signal is present, and zero input or noise without a carrier can hold
  it high.
- When the symbol length is exactly 4 samples, a slip leaves two symbols or none in the block's
  first word. At other lengths, which include ``RATE`` at 4 with the symbols off it, a counted
  load can leave one, with no symbol dropped or doubled, so ``SLIPS`` counts loads outside
  0 <= P < R, not lost or doubled symbols (R being the symbol length that the estimator
  measures). ``SLIPS`` reads 0 from the start of a reset or BIST
  run until about 31 ``clk_smp`` cycles after it, while the cleared count crosses.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB write while a configuration transfer is pending
     - the register changes at once and the new set follows in the next transfer, so the last
       value written is applied
   * - APB write while ``rst_smp_n`` is held
     - accepted; the whole set is sent once the sample domain leaves reset and is applied at
       block 1
   * - APB access in the first cycle after ``presetn`` rises
     - waits with ``apb_pready`` low for two cycles, then completes
   * - APB access in the first cycle after ``rst_smp_n`` rises
     - completes with no wait state; ``STATUS.SMP_RESET`` still reads 1 for up to four ``pclk``
       cycles
   * - ``presetn`` alone
     - every register returns to its reset value, and the sample domain captures that set within
       seven ``pclk`` cycles after ``presetn`` rises. Symbols stop at the next block boundary
       after the capture.
   * - BIST start during traffic
     - BIST runs; the data path is held in reset and symbols stop; when BIST ends, words are
       numbered from 0 again and the configuration is applied at block 1, provided ``pclk``
       runs through the run (Starting BIST)
   * - BIST start during ``rst_smp_n``
     - no run; the request is taken as edge history, and a later ``BIST_RUN`` starts BIST
   * - ``BIST_RUN`` while BIST is running
     - the new rising edge restarts the run from the first element, with done and fail cleared

JTAG TAP
--------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset selects IDCODE.
Capture-IR loads 0001. ``tdo`` changes on the falling edge of ``tck`` and is low outside the
Shift states. ``trst_n`` drives ``tdo`` low at once.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
   * - 0000
     - EXTEST
     - bypass (the block has no boundary register)
   * - 0001
     - SAMPLE/PRELOAD
     - bypass
   * - 0010
     - IDCODE
     - 32-bit identification, 0x15352001 (release 1.1) or 0x25352001 (revision B)
   * - 1000
     - BIST_RUN
     - bypass; Update-IR raises the BIST request
   * - 1001
     - BIST_STATUS
     - 14 bits, captured in Capture-DR
   * - 1111
     - BYPASS
     - bypass
   * - others
     - BYPASS
     - bypass

The IDCODE value is part number 0x5352 and manufacturer field 0x000, to be replaced by the
integrator's JEDEC code, with the version field giving the revision: version 1 (0x15352001) in
release 1.1 and version 2 (0x25352001) in revision B.

BIST_STATUS captures {fail[11:0], done, running} with ``running`` in bit 0 and ``done`` in bit 1.
Fail bit i belongs to macro 3L + B (lane L, bank B). Fail bits read zero unless ``done`` is high.
The status is seen through synchronizers and lags the sample domain by up to three ``tck``
cycles. ``running`` and ``done`` have separate synchronizers, so a capture as a run ends can read
both set or both clear. Whenever ``done`` reads high, the fail bits are final. A sample-domain
reset clears ``running`` and ``done`` and leaves the fail flags until the next BIST start, so a
capture around the reset reads either the status held before it or zero.

Starting BIST
~~~~~~~~~~~~~

Every Capture-IR lowers the BIST request, and Update-IR raises it when the new instruction is
BIST_RUN. Loading BIST_RUN therefore always gives a fresh rising edge, which the sample domain
takes as a start, even if BIST_RUN was the previous instruction. The request stays low for at least
the five ``tck`` cycles between Capture-IR and Update-IR. A TAP reset, by ``trst_n`` or by
Test-Logic-Reset reached with TMS, lowers the request, and a falling request does nothing.

The last word before the run is taken at the third rising ``clk_smp`` edge after the request
rises, and word 0 after it at the 647th (one edge later when the request meets an edge). A run
therefore takes about 0.59 us, or 30 ``tck`` periods. ``pclk`` must run through a BIST run unless
``presetn`` is held low from before the run until after it, because the APB side sends the
configuration again only when it sees the run end through its synchronizer.

``trst_n`` resets the TAP with ``tck`` parked, and the first rising edge of ``tck`` after
``trst_n`` rises is already a TAP transition, so TMS 0, 1, 0, 0 reaches Shift-DR with IDCODE.
