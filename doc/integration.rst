Integration notes
=================

greenfinch-dpc is delivered as one hardened block, ``greenfinch_dpc``, with
its eight ``corrector`` partitions inside. These notes list what the chip
around it must provide and what it gets. The ports and registers are in
the interface document.

Clocks and resets
-----------------

``clk`` comes from the DAC's divide-by-eight at 1.125 GHz and enters at the
north end. The DAC's capture latches and the upconverter hang off
fixed-delay trees from the same divider, so the block's insertion delay
(at most 595 ps to every flop and macro) is part of the chip's timing
budget at ``in_code`` and ``out_code``. ``hclk`` (400 MHz) is asynchronous
to ``clk``.

Both resets are asserted asynchronously and released through the block's
own two-stage synchronizers. At power-up ``rst_n`` must be asserted
together with ``hresetn``, because the AHB side keeps a raised request
through ``hresetn`` alone. After ``hresetn`` rises, the master's first
address phase may meet the third rising edge of ``hclk`` at the earliest.

Software start-up
-----------------

1. Release both resets and wait for STATUS.INIT_DONE (about 130 clocks).
2. Load starting coefficients, if any, into COEF_NEXT of each partition
   and swap with BANK.
3. Start the loopback and run the alignment procedure of the
   specification (section Loopback alignment) to set ALIGN.
4. Set CTRL.ADAPT_EN for the phases to adapt.

After ``rst_n`` alone the receiver keeps counting, so steps 3 and 4 must be
repeated.

Test
----

``scan_mode`` high bypasses both reset synchronizers. ``scan_en`` high
shifts all 37 chains at up to 100 MHz (chain numbering in the interface
document). Every chain inverts its data at each stage, because ASAP7's
scan flop has only an inverted output.

Physical
--------

All signal ports sit at the two ends of the spine: ``clk``, the AHB bus,
``in_code`` and the scan ports at the north, ``out_code`` and the
loopback port at the south. The block routes signals up to M7 and carries
power on M8 and M9. Its supply is fed from bumps 50 um apart for each rail,
which sign-off models as several source points under each bump's pad.

Hand-off views
--------------

``make handoff`` builds the GDS, the abstract LEF, a Liberty view for each
corner, the final netlist, the SPEF and the SDC of both levels into the
build folder. The partition's Liberty views are written one corner per
session from an SDC without driving cells, so the top sees the
partition's true clock-to-output at each corner.
