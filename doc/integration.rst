Integration notes
=================

``fwt`` sits between the front-end resamplers, the FFT array and the
diversity combiner. It is one hardened block with 18 SRAM macros,
clocked by ``core_clk`` at 111 MHz and ``reg_clk`` at 27 MHz, which are
asynchronous to each other.

What the block needs from its neighbours
----------------------------------------

* The resamplers deliver a sample of all eight branches with one
  ``smp_valid``, at 64/7 Msps, with valids at least three cycles apart.
* The FFT array returns the carriers of each window in increasing
  order, at most one a cycle, and the windows in the order in which they
  left. It returns the first carrier of a symbol within 20,000 cycles
  of the last sample of its window. The phase field carries the
  symbol's scattered-pilot phase (l mod 4).
* The receiver's acquisition writes the first window start (WSTART)
  relative to the first sample after the arm, and must place it within
  341 samples of the true symbol timing. A start 683 samples off gives
  a profile that the loop cannot tell from the right one, and it will
  stay there.
* The host writes the twiddle table (256 words) while ``RUN`` is 0,
  after power-up and after every core reset, before the arm. A guard
  change is a new arm: clear ``RUN``, write GUARD and WSTART, set ``RUN``.
* Both resets are held low for at least four ``reg_clk`` periods.

Start-up sequence
-----------------

1. Release both resets.
2. Write TW_ADDR = 0 and the 256 twiddle words through TW_DATA.
3. Write GUARD, WSTART, GAIN, LIMIT and THRESHOLD.
4. Write CTRL = 1, and start or keep the sample stream. Sample 0 is the
   first valid sample after the write has been acknowledged or, if
   samples already flow, the first one after the core performed it.
5. Window 0 begins once sample WSTART + 2047 has arrived. The loop first
   steps after the refresh of the fourth symbol, and that step reaches a
   window about two symbols later.

Clocks, resets and test
-----------------------

``core_clk`` and ``reg_clk`` enter on the south edge. In test modes
``scan_mode`` selects the four shift clocks ``scan_clk[3:0]`` at the
roots of the four clock groups and bypasses the reset synchronizers.
``scan_mode`` is static and must be 0 in functional operation.

The register port is the only crossing. Its request and acknowledge are
levels through two-flop synchronizers, so the chip-level timing needs no
relation between the two clocks.
