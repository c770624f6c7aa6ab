YAMBA-ACQ specification
=======================

YAMBA-ACQ is the acquisition engine of a dual-band GNSS receiver. It records a 1 ms snapshot of the L1 front-end stream, searches it for one satellite at a time over a set of Doppler bins with an FFT correlator, and confirms each L1 detection with a short L5 window that a second correlator searches at ten times the code resolution. The block is one flat hard macro, ``yamba_acq``, on sky130hd, with nine SRAM macros. The ports, registers and result records are specified in the interface document. This document specifies the engine, its arithmetic to the bit, its clocking and reset behaviour, and its floorplan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Instance
     - Clock
     - Function
   * - ``u_capture``
     - clk_smp
     - Registers the sample bus, counts epochs and L5 samples, packs two samples a byte and writes the snapshot.
   * - ``u_snapshot``
     - clk_smp, clk_core
     - 1024x8 SRAM. Port 0 is written by the capture unit, port 1 is read by both correlators.
   * - ``u_corr_l1``
     - clk_core
     - L1 correlator: Doppler wipe-off on load, forward FFT, conjugate code product, inverse FFT, lag power into the L1 surface.
   * - ``u_corr_l5``
     - clk_core
     - L5 correlator: the same engine with the L5 code and a 512-lag surface.
   * - ``u_corr_l1.u_code_gen``, ``u_corr_l5.u_code_gen``
     - clk_core
     - C/A code for L1, L5 pilot primary code for L5.
   * - ``u_sched``
     - clk_core
     - Request sequencing, capture arming, surface scan and detection, Doppler scaling, code phase mapping and result records.
   * - ``u_combine``
     - clk_core
     - Adds L5 power to L1 power at the mapped lags and keeps the two best candidates.
   * - ``u_regs``
     - clk_ahb
     - AHB-Lite slave, registers, request and result queues, interrupt.

The datapath width ``FFT_WIDTH`` (written W below) is a parameter of the top, from 14 to 16. The memories keep 16-bit I and Q fields whatever the width, with values sign-extended. The block is built at W = 14, the width whose synthesized size lies nearest the planned 38,000 cells:

.. list-table::
   :header-rows: 1

   * - FFT_WIDTH
     - Cells after synthesis
     - Cell area (um2, before scan)
   * - 14
     - 36,890
     - 245,000
   * - 15
     - 40,238
     - 264,000
   * - 16
     - 42,874
     - 276,000

The counts come from the flow's synthesis (flattened, prefix adders, clock gating on ``sky130_fd_sc_hd__sdlclkp``, flops with a scan twin, delay-driven ABC mapping against 12.218 ns at ss_100C_1v60), buffers and ties included. The first synthesis of the whole design, at W = 16 with the same settings, gave 42,823 cells. At W = 14 the L5 correlation loses 0.6 to 0.9 dB against a floating-point correlator, and L1 loses none, by the model's scaling check.

Data flow
---------

A capture command records the 1,024 L1 samples that start at the next epoch strobe into snapshot bytes 0 to 511. Each search then runs these steps.

#. Both correlators prepare their code half-spectrum: the L1 correlator from the C/A code, the L5 correlator from the first 512 samples of the L5 pilot primary code (only when L5 confirmation is requested).
#. The L1 correlator processes each bin ``b``: load with wipe-off at ``f_b = first + b * step`` hertz, forward transform, conjugate code product, inverse transform, and lag power into the L1 surface.
#. The scheduler scans the surface for up to two detections.
#. For each detection, the scheduler arms an L5 window capture at start count ``S``, waits for it, and has the L5 correlator process the window as one bin at the L5 Doppler. The combiner then updates its two candidates from the L5 surface and the L1 surface.
#. The scheduler writes the result records.

Sample format and snapshot layout
---------------------------------

A two-bit field ``{s, m}`` has the value ``(s ? -1 : 1) * (m ? 3 : 1)``. A sample is ``{I, Q}``. Snapshot byte ``k`` of the L1 record (``k`` = 0 to 511) holds L1 sample ``2k`` in bits 3:0 and sample ``2k + 1`` in bits 7:4. Byte ``512 + k`` holds L5 window samples ``2k`` and ``2k + 1`` in the same way.

Doppler to NCO step
-------------------

Each correlator converts hertz into a 32-bit phase step with a constant of its own:

``step = ((f * K + 2^15) >>> 16) mod 2^32``

where ``f`` is the 17-bit signed bin frequency, ``>>>`` is an arithmetic shift (floor), ``K1 = 274877907`` for L1 (``2^48 / 1.024 MHz`` rounded) and ``K5 = 20526597`` for L5 (``2^48 * 115 / (154 * 10.24 MHz)`` rounded). The L5 correlator takes the L1 bin frequency of the detection, so its step is the L1 step times 115/1540: 115/154 for the carrier and 1/10 for the sample rate.

Wipe-off
--------

The NCO phase of sample ``n`` is ``p_n = (n * step) mod 2^32``, starting from 0 at the first sample of the record or window. Its top six bits ``i = p_n[31:26]`` select ``c = C[i]`` and ``s = C[(i - 16) mod 64]`` from the table ``C[i] = round(31 * cos(2 * pi * i / 64))`` (halves away from zero). With sample values ``vi`` and ``vq``, the transform input is

- ``x_re = (vi * c + vq * s) * 2^(W - 9)``
- ``x_im = (vq * c - vi * s) * 2^(W - 9)``

which removes a carrier at ``+f``.

Codes
-----

Code sample ``n`` uses chip ``floor(1023 * n / 1024)``, for n = 0 to 1023 at L1 and n = 0 to 511 at L5. L5 samples 512 to 1023 are zero. A chip bit 0 gives the value +1 and a bit 1 gives -1. The transform input of a code sample is its value times ``2^(W - 2)`` in the real part, with a zero imaginary part.

The C/A code (IS-GPS-200, section 3.3.2.3) is the sum modulo 2 of G1, with taps 3 and 10, and two stages of G2, with taps 2, 3, 6, 8, 9 and 10. Both registers start at all ones and shift once a chip. The G1 output is stage 10, and the G2 stages for PRN 1 to 32 are:

.. list-table::
   :header-rows: 1

   * - PRN
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - G2 stages
     - 2,6
     - 3,7
     - 4,8
     - 5,9
     - 1,9
     - 2,10
     - 1,8
     - 2,9
     - 3,10
     - 2,3
     - 3,4
     - 5,6
     - 6,7
     - 7,8
     - 8,9
     - 9,10
   * - PRN
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22
     - 23
     - 24
     - 25
     - 26
     - 27
     - 28
     - 29
     - 30
     - 31
     - 32
   * - G2 stages
     - 1,4
     - 2,5
     - 3,6
     - 4,7
     - 5,8
     - 6,9
     - 1,3
     - 4,6
     - 5,7
     - 6,8
     - 7,9
     - 8,10
     - 1,6
     - 2,7
     - 3,8
     - 4,9

The first ten chips of PRN 1 are 1100100000 (octal 1440).

The L5 pilot primary code (IS-GPS-705, section 3.3.2.2) is the sum modulo 2 of the outputs (stage 13) of XA and XB. XA has taps 9, 10, 12 and 13 and starts at all ones. XB has taps 1, 3, 4, 6, 7, 8, 12 and 13 and starts at the state of the table below, written as stages 1 to 13 from left to right (IS-GPS-705, Table 3-Ia, the Q5 column). In each shift the feedback, the sum of the tapped stages, enters stage 1 and stage ``k`` moves to ``k + 1``. Only the first 511 chips are used, so the short cycle of XA at 8,190 chips never occurs.

.. list-table::
   :header-rows: 1

   * - PRN
     - XB start
     - PRN
     - XB start
     - PRN
     - XB start
     - PRN
     - XB start
   * - 1
     - 1001011001100
     - 9
     - 1011101000011
     - 17
     - 1110011001000
     - 25
     - 0100010011011
   * - 2
     - 0100011110110
     - 10
     - 0010010000110
     - 18
     - 1011011100100
     - 26
     - 0101010111100
   * - 3
     - 1111000100011
     - 11
     - 0001000000101
     - 19
     - 0011001011011
     - 27
     - 1000011111010
   * - 4
     - 0011101101010
     - 12
     - 0101011000101
     - 20
     - 1100001110001
     - 28
     - 1111101000010
   * - 5
     - 0011110110010
     - 13
     - 0100110100101
     - 21
     - 0110110010000
     - 29
     - 0101000100100
   * - 6
     - 0101010101001
     - 14
     - 1010000111111
     - 22
     - 0010110001110
     - 30
     - 1000001111001
   * - 7
     - 1111110000001
     - 15
     - 1011110001111
     - 23
     - 1000101111101
     - 31
     - 0101111100101
   * - 8
     - 0110101101000
     - 16
     - 1101001011111
     - 24
     - 0110111110011
     - 32
     - 1001000101010

Transforms
----------

Values are two's complement integers of W bits. ``rnd(v, n)`` is ``(v + 2^(n-1)) >>> n``. The twiddle table is a quarter wave, ``Q[k] = floor((2^(W-1) - 1) * cos(2 * pi * k / 1024) + 0.5)`` for k = 0 to 256, and for k = 0 to 511

- ``tc(k) = Q[k]`` for k up to 256, else ``-Q[512 - k]``
- ``ts(k) = Q[256 - k]`` for k up to 256, else ``Q[k - 256]``

The forward transform is decimation in frequency, in place, from natural order to bit-reversed order. Stage ``s`` (0 to 9) has the span ``h = 512 >> s``, and pairs each address ``i`` whose bit ``h`` is clear with ``j = i + h``, at the twiddle index ``k = (i mod h) << s``. With ``a = x[i]``, ``b = x[j]`` and ``d = a - b``:

- ``x[i] = rnd(a + b, 1)``, for each of the real and imaginary parts
- ``x[j].re = rnd(d.re * tc(k) + d.im * ts(k), W)``
- ``x[j].im = rnd(d.im * tc(k) - d.re * ts(k), W)``

The inverse transform is decimation in time, in place, from bit-reversed order to natural order. Stage ``s`` (0 to 9) has the span ``h = 1 << s`` and the twiddle index ``k = (i mod h) << (9 - s)``. With ``q.re = b.re * tc(k) - b.im * ts(k)`` and ``q.im = b.im * tc(k) + b.re * ts(k)``:

- ``x[i] = rnd(a * 2^(W-1) + q, W)``
- ``x[j] = rnd(a * 2^(W-1) - q, W)``

for each of the real and imaginary parts. Both transforms halve every stage, so no stage can overflow: the load values have a complex magnitude of at most 0.52 times ``2^(W-1)``, no butterfly raises the largest complex magnitude by more than one unit of rounding, and the product is clamped to ``2^(W-2)`` per part, a magnitude of at most 0.71 times ``2^(W-1)``. Each part is bounded by the complex magnitude, so it stays below ``2^(W-1)``.

Code half-spectrum
------------------

The code samples are transformed like a record. Because the code is real, bins 0 to 511 of its spectrum ``C`` are kept, with the real part of bin 512 in the imaginary field of bin 0. Code memory word ``k`` holds ``C[k]`` for k = 1 to 511, and word 0 holds ``{C[512].re, C[0].re}`` (imaginary field, real field). The conjugate code value of bin ``k`` is then

- ``(C[0].re, 0)`` for k = 0 and ``(C[512].re, 0)`` for k = 512
- ``(C[k].re, -C[k].im)`` for k = 1 to 511
- ``(C[1024 - k].re, C[1024 - k].im)`` for k = 513 to 1023

Conjugate product
-----------------

After the forward transform, bank address ``a`` holds bin ``k = bitrev10(a)``. The product pass replaces it with ``X * G``, where ``G`` is the conjugate code value of bin ``k``:

- ``y.re = clamp(rnd(X.re * G.re - X.im * G.im, W - 8))``
- ``y.im = clamp(rnd(X.re * G.im + X.im * G.re, W - 8))``

and ``clamp`` limits a value to the range ``-2^(W-2)`` to ``2^(W-2) - 1``.

Lag power and surfaces
----------------------

The inverse transform leaves the correlation ``y[m]`` at lag ``m`` in natural order. The lag power is ``P = min(8191, (y.re^2 + y.im^2) >> (2W - 27))``, 13 bits. A lag ``m`` means that the record matches the code delayed by ``m`` samples.

The L1 surface word ``k`` (k = 0 to 511) holds lag ``k`` in bits 15:0 and lag ``k + 512`` in bits 31:16. Each 16-bit field is ``{bin[2:0], power[12:0]}``. The first bin of a search writes every field. Each later bin ``b`` replaces a field when its power is strictly greater than the stored power, so on equal power the earlier bin stays.

The L5 surface holds L5 lag ``l`` (0 to 511) in word ``l mod 256``, bits 15:0 for ``l`` below 256 and bits 31:16 otherwise, as ``{3'b000, power[12:0]}``. Lags 512 to 1023 of the L5 transform are not valid, because the code is zero-padded, and are not stored.

Detection
---------

After the last bin, the scheduler finds the first detection ``d1``, the lag of the greatest power, and the second ``d2``, the lag of the greatest power among the lags whose distance from ``d1`` around the code period (``min(|t - d1|, 1024 - |t - d1|)``) is more than 26. On equal power the lower lag wins. Each is a detection only if its power is strictly greater than the threshold. The Doppler of a detection is ``f_b`` of the bin stored with its lag.

L5 window
---------

For a detection at lag ``t1``, the window start count is ``S = (10 * t1 - 256 + offset) mod 10240``. The window holds the L5 samples at counts ``S`` to ``S + 1023`` modulo 10240, and its lag ``l`` corresponds to the L1 lag ``(t1 + floor((l - 256 + 5) / 10)) mod 1024``. The L5 correlator processes it as one bin at the detection's L1 bin frequency ``f_b`` (converted with ``K5``) and writes the L5 surface.

Combiner
--------

The combiner visits the windows in detection order and each window's lags ``l`` = 0 to 511 in order. A candidate has the combined power ``L = P1 + P5``, from the L1 surface at the mapped lag and the L5 surface at ``l``, and the position ``(S + l) mod 10240``. Two positions are near when their distance modulo 10,240 is two or less. The combiner keeps a best and a second candidate, both empty at the start, and for each new candidate ``c``:

#. If ``c`` beats the best (strictly greater power, or the best is empty): the old best becomes the second unless it is near ``c``, ``c`` becomes the best, and then a second that is near the new best is emptied.
#. Otherwise, if ``c`` beats the second (strictly greater, or the second is empty) and ``c`` is not near the best, ``c`` becomes the second.

The records give the best, then the second when it is not empty.

Butterfly pipeline
------------------

Each correlator has one radix-2 butterfly, which runs every forward and inverse stage. A butterfly reads its two operands at edge 0 and writes both results back to the same two addresses at edge 7.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Captured at this edge
   * - 0
     - Read address and bank selects, in both banks (port 1).
   * - 1
     - Read data, in a register next to each macro. The macro drives its data after the falling edge, so this path has half a period.
   * - 2
     - Operands after the bank swap, forward sum and difference (bypassed in inverse passes), and the twiddle pair from the table.
   * - 3
     - Radix-4 Booth partial products of the complex multiplier.
   * - 4
     - Partial products after the reduction tree.
   * - 5
     - Product after the prefix carry-propagate adder.
   * - 6
     - Inverse sum and difference (bypassed in forward passes), rounded and scaled as in Transforms.
   * - 7
     - Write data and address, in both banks (port 0).

The read-to-write latency is therefore seven cycles, and it may not exceed eight. The adders at edges 2, 5 and 6 are prefix adders, because a ripple carry over 17 bits takes about 17 ns at the slow corner. The write data leaves the edge 6 registers with a whole period to reach the banks, which it needs because the write pins lie on the far face of each bank from the butterfly.

Point ``a`` of a transform (``a`` = 0 to 1023) is stored in bank ``a[0] ^ a[1] ^ ... ^ a[9]``, the parity of its address, at word ``a[9:1]``. The two operands of a radix-2 butterfly differ in exactly one address bit, so they always lie in different banks, and the load writes samples ``2k`` and ``2k + 1`` in one cycle to different banks in the same way. Every bank therefore does at most one read on port 1 and one write on port 0 in each cycle.

Within one pass every address is read once and written once, seven cycles later. The hazards lie between passes, and one rule covers them. A pass starts its first reads only when the previous pass has written every address that those reads use. A read may not share the edge of the write to its word, because the two ports of a macro must never address one word in the same cycle. The first read of a pass therefore comes at least eight edges after the last read of the pass before it, and the turnaround costs at most eight cycles. The product pass and the load follow the same rule. A deeper butterfly would add a cycle to each of the 21 turnarounds of a bin for every stage added.

Memories
--------

The nine SRAM macros are listed below by the instance of their wrapper. The macro inside each wrapper is the instance ``u_macro``. Port 0 of every macro only writes, and port 1 only reads. Read data goes straight into a register in the wrapper, with no logic between the macro pin and the register, and is valid in the cycle after the address edge. No word is read and written in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 26 16 16 16

   * - Instance
     - Macro
     - Port 0 writes
     - Port 1 reads
     - Clocks
   * - ``u_snapshot``
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - capture unit
     - loads of both correlators, L1 first
     - clk_smp (port 0), clk_core (port 1)
   * - ``u_corr_l1.u_spec_bank0``, ``u_corr_l1.u_spec_bank1``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - load, butterfly and product
     - butterfly and product
     - clk_core
   * - ``u_corr_l1.u_code_mem``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - code half-spectrum
     - product
     - clk_core
   * - ``u_corr_l1.u_surface``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - lag power
     - running maximum, scan and combiner
     - clk_core
   * - ``u_corr_l5.u_spec_bank0``, ``u_corr_l5.u_spec_bank1``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - load, butterfly and product
     - butterfly and product
     - clk_core
   * - ``u_corr_l5.u_code_mem``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - code half-spectrum
     - product
     - clk_core
   * - ``u_corr_l5.u_surface``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - lag power, half a word at a time
     - combiner
     - clk_core

The core clock therefore reaches 17 SRAM clock pins and the sample clock one. The snapshot read port serves one correlator a cycle. The L1 correlator has priority, and a refused read is repeated in the next cycle. The scheduler owns the outside read ports of both surfaces. It reads the L1 surface for the scan and lends both ports to the combiner while the combiner runs.

The contents of each memory are laid out as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Memory
     - Layout
   * - Snapshot
     - Bytes 0 to 511 hold the L1 record and bytes 512 to 1023 the L5 window, packed as in Sample format and snapshot layout. Bit 9 of the read address is the band of the correlator that reads.
   * - Spectrum banks
     - Point ``a`` in bank ``parity(a)``, word ``a[9:1]``. Bits 31:16 hold the imaginary part and bits 15:0 the real part, each sign-extended from W to 16 bits.
   * - Code memory
     - Word ``k`` as in Code half-spectrum, with the same field order as the banks.
   * - L1 surface
     - Word ``k`` holds lags ``k`` and ``k + 512`` as in Lag power and surfaces, written a whole word at a time.
   * - L5 surface
     - Word ``l mod 256``, half ``l div 256``, as in Lag power and surfaces. Write mask bits 1:0 select bits 15:0 and mask bits 3:2 select bits 31:16.

Timing of a search
------------------

.. list-table::
   :header-rows: 1

   * - Step of one L1 bin
     - Core cycles
   * - load with wipe-off, two samples a cycle
     - 512
   * - forward transform, 10 stages of 512 butterflies
     - 5,120
   * - conjugate code product, one point a cycle
     - 1,024
   * - inverse transform, 10 stages
     - 5,120
   * - lag power into the surface, during the last inverse stage
     - 0
   * - turnaround between passes, at most 8 cycles for each of 21
     - 168
   * - bin start and pipeline drain
     - 40
   * - total, against 12,500
     - 11,984

A pass starts its first reads only when the previous pass has written every address that they use, so the butterfly's read-to-write latency of seven cycles costs at most eight cycles a pass.

Timeouts
--------

A capture command that has not completed 2.5 ms (204,600 core cycles) after arming ends with ``CAPTURE_TIMEOUT``, and an L5 window that has not completed 1.25 ms (102,300 core cycles) after arming ends the search with ``L5_TIMEOUT``. In both cases the scheduler cancels the capture and waits for the capture unit to acknowledge the cancel, or for the sample domain to be in reset, before it arms another. The record is written once the cancel is acknowledged or the sample domain is in reset. Each command and its completion carry a two-bit identifier, and a completion whose identifier is not that of the command in progress is ignored.

Clocks
------

The block has three clocks, each from its own port. They are asynchronous to each other in function mode. In scan shift mode the tester drives all three from one source at 25 MHz, and they are timed as one synchronous group.

.. list-table::
   :header-rows: 1
   :widths: 16 26 18 20 20

   * - Clock
     - Function mode
     - Shift mode
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_core``
     - 81.84 MHz (12.218 ns)
     - 25 MHz (40 ns)
     - 0.37 ns
     - 0.05 ns
   * - ``clk_smp``
     - 40.96 MHz (24.414 ns)
     - 25 MHz (40 ns)
     - 0.73 ns
     - 0.05 ns
   * - ``clk_ahb``
     - 50 MHz (20 ns)
     - 25 MHz (40 ns)
     - 0.60 ns
     - 0.05 ns

The modes are ``func``, with ``scan_en`` and ``test_mode`` low, and ``shift``, with both high. Setup and hold must be met in both modes at ``ss_100C_1v60`` and ``ff_n40C_1v95`` with extracted parasitics and 5% OCV. The SRAM macros have a typical model only, so every slack on a path to or from a macro is an estimate.

Each crossing path between two clocks in function mode is bounded by ``set_max_delay -ignore_clock_latency`` at one period of the faster clock of the two (12.218 ns where clk_core is one of them, 20 ns from clk_smp to clk_ahb) and has a false path for hold. The crossings themselves are listed under Resets and crossings.

``rst_ahb_n`` is an input of clk_ahb in function mode, with the AHB inputs' budget of 10 ns counted from the clock's mean arrival at its registers, so recovery and removal are checked at each clk_ahb flop that it clears directly and all of them leave reset on one clk_ahb edge. Its path into the core reset synchronizer is a crossing, bounded at that budget plus one clk_core period, with its hold cut. ``rst_core_n`` and ``rst_smp_n``, and ``rst_ahb_n`` in shift mode, where the reset ports are held high, are bounded at one period of their domain, with their removal cut.

Each correlator has a unit clock gate, ``u_corr_l1.u_clock_gate`` and ``u_corr_l5.u_clock_gate``, a ``sky130_fd_sc_hd__sdlclkp`` cell behind the ``clock_gate`` wrapper. Its enable is the scheduler's ``clock_enable`` or the correlator's own ``busy``. The scheduler raises ``clock_enable`` at least one cycle before it issues a command or reads a surface, and holds it while it waits for ``done`` or while the scheduler or combiner reads that correlator's memories. Both gates sit near the root of clk_core, so an idle engine stops the trees of both correlators together with the clock pins of their eight macros. The scheduler, the combiner, the core ends of the crossings and the synchronizers that carry reset states stay on the ungated part of the tree. Synthesis adds further gates of the same type from register enables, at the leaves.

The register file and the capture unit have gates of the same kind. ``u_regs.u_config_gate`` clocks the configuration registers and the request tag for the cycle of a bus write. Each queue clocks its words through a gate that opens only for a push, ``u_regs.u_req_fifo.u_entry_gate`` on clk_ahb and ``u_regs.u_res_fifo.u_entry_gate`` on clk_core. ``u_capture.u_record_gate`` clocks the capture control, the record fields, the snapshot writes and the registered sample data from a command until the record and its holdoff are done, and while the core is in reset. The AHB front end, the queue pointers and their clears, the sample strobes, the epoch and L5 sample counts and every synchronizer stay on the free clocks.

The test enable of every clock gate is ``gate_test_enable``, that is ``scan_en | test_mode``, so every gate is open in shift mode and during scan capture.

Resets and crossings
--------------------

Each domain has its own reset port, asserted asynchronously and released through a two-flop reset synchronizer in its domain (``u_rst_core``, ``u_rst_smp``, ``u_rst_ahb``). While ``test_mode`` is high a synchronizer passes its port straight through. The outcome of each reset at the ports is given in the interface document, section Resets. Inside the block the resets act as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Domain
     - Internal reset
   * - core
     - The core reset synchronizer takes ``rst_core_n`` and ``rst_ahb_n`` together, so either port asserts the core reset at once, and the later of the two releases it through two clk_core flops. An AHB reset thus clears the core domain, and through it the capture control.
   * - sample
     - The synchronized ``rst_smp_n`` clears the whole domain. The capture control and the sample ends of the capture crossings are also cleared while the core reset state, synchronized into clk_smp, is asserted. The epoch count and the L5 count, with its valid flag, are cleared only by ``rst_smp_n``.
   * - fabric
     - The synchronized ``rst_ahb_n`` clears the register file. The AHB front end (address-phase registers, ``ahb_hreadyout`` and ``ahb_hresp``) takes ``rst_ahb_n`` directly, because the fabric releases it synchronously to clk_ahb, and it inserts wait states until the rest of the register file has left reset.

A reset clears the near end of each crossing that it touches together with its own domain. The far end is cleared synchronously. The reset state of the near domain passes through a two-flop synchronizer on an ungated branch of the far clock, and the far end is held clear while that state is asserted. Meanwhile a queue end reads as empty, a toggle as unchanged and a capture as idle. Every toggle and every Gray pointer bit passes through four flops in the far clock against two for the reset state. A change that the reset makes at the near end then emerges in the far domain at the fourth far edge at the earliest, after the clear, which takes effect at the third far edge at the latest.

These are all the crossings of the block. Nothing else passes between clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 16 46 14

   * - Crossing
     - From, to
     - Scheme
     - Far flops
   * - Request queue ``u_regs.u_req_fifo``
     - clk_ahb, clk_core
     - Asynchronous FIFO of four 70-bit requests with Gray pointers. The storage is read in clk_core only behind the synchronized write pointer.
     - 4 per pointer bit
   * - Result queue ``u_regs.u_res_fifo``
     - clk_core, clk_ahb
     - Asynchronous FIFO of four 160-bit records with Gray pointers.
     - 4 per pointer bit
   * - Capture command
     - clk_core, clk_smp
     - Toggle ``cap_cmd_toggle`` with the held parameters ``cap_cmd_kind``, ``cap_cmd_start`` and ``cap_cmd_id``. They are stable from before the toggle flips until the next command, and the sample side takes them when the synchronized toggle changes.
     - 4
   * - Capture completion
     - clk_smp, clk_core
     - Toggle with the held parameters ``cap_done_id``, ``cap_done_status`` and ``cap_done_epoch``, taken in the same way.
     - 4
   * - Snapshot ``u_snapshot``
     - clk_smp, clk_core
     - Dual-clock macro, guarded by the capture handshake. The capture unit writes only between a command and its completion. The scheduler issues a command only while no correlator reads the snapshot, and a correlator reads a region only after the completion of its capture.
     - none
   * - AHB reset
     - clk_ahb, clk_core
     - ``rst_ahb_n`` at the input of the core reset synchronizer. Resets the core domain.
     - 2
   * - Core reset
     - clk_core, clk_ahb
     - Level of ``rst_core_n``. Clears the AHB ends of both queues, sets ``STATUS.core_reset`` and ``IRQ_STATUS[1]``, and gives the error response to accesses that need the core.
     - 2
   * - Core reset state
     - clk_core, clk_smp
     - Level. Clears the capture control and the sample ends of the capture crossings.
     - 2
   * - Sample reset state
     - clk_smp, clk_core
     - Level (``smp_in_reset``). Clears the core end of the capture crossings and ends a pending capture with status 6.
     - 2
   * - Status bits ``busy`` and ``record_valid``
     - clk_core, clk_ahb
     - Level, one synchronizer each.
     - 2
   * - Status bit ``smp_reset``
     - clk_smp, clk_ahb
     - Level.
     - 2

The minimum reset length of 100 ns, given in the interface document with all three clocks running, follows from the far-end clear. A two-flop synchronizer shows a level change within three cycles of its clock, one of them for a first stage that misses the change. Every far end must be clear before the near end leaves reset, or the first transfer after the reset could itself be cleared at the far end. A near end that uses a reset synchronizer leaves reset one of its own cycles after the port rises at the earliest. The shortest safe pulse ``T`` for each reset is then as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 36 28 20

   * - Reset
     - Last far clear after assertion
     - Near end out of reset
     - Shortest ``T``
   * - ``rst_core_n``
     - clk_smp, 3 x 24.414 = 73.2 ns
     - T + 12.2 ns
     - 61.0 ns
   * - ``rst_smp_n``
     - clk_core, 3 x 12.218 = 36.7 ns
     - T + 24.4 ns
     - 12.3 ns
   * - ``rst_ahb_n``
     - clk_smp through the core, 73.2 ns
     - core, T + 12.2 ns
     - 61.0 ns

An AHB reset clears both ends of the queues directly, since it resets the core domain at once, and reaches the sample domain through the core reset state. The largest requirement is 61.0 ns. The limit of 100 ns, four clk_smp periods rounded up, leaves about 1.6 clk_smp periods of margin. The far clears are synchronous, so the far ends in a domain whose clock is stopped are not cleared.

Scan
----

Every flop of the block is a scan flop, in eight chains from ``scan_in[i]`` to ``scan_out[i]``. The chains are stitched after global placement, in placement order: bands of 20 rows from south to north, each walked in x, east and west in turn, so that a chain covers a few neighbouring bands (12.6 to 22.5 mm of flop-to-flop distance a chain in route11, against at most 40 mm in the floorplan check). Their lengths differ by at most one flop. The SRAM macros are not scanned, and their read-data registers are. The chain length and the flop count are given by the run records of synthesis and placement.

A chain passes from one clock domain to another only through a lockup latch. The latch is transparent while the clock of the flop before it is low, so it keeps the previous bit for half a period after each shift edge, and the flop after it, on another tree, takes that bit without a hold race. No chain ends on the first stage of a synchronizer, because that flop can be metastable in function mode and must not drive a port.

In shift mode ``scan_en`` and ``test_mode`` are high and the three clocks run together at 25 MHz. Every clock gate is open through its test enable, and the reset synchronizers pass the reset ports straight through, so the reset ports must be high while shifting. The scan shift simulation passes a pattern through every chain and compares it at ``scan_out``.

Floorplan
---------

The block is a rectangle with a core of about 1.4:1 and a margin of 10 um on each side of the core. The nine macros stand in three rows, each with its 683 um side (or the long side of a smaller macro) horizontal, in R0 or MX, and each with a keep-out of 30 um in which no cell is placed. Logic is placed in the channels along the long faces of the macro rows and in the open parts of the middle row. The openings of the outer rows, that is the gaps between their macros and the row ends, carry the wiring between the channels, and the placer keeps logic out of them (soft blockages).

The SRAM LEFs block met1 to met4 over each whole macro and no signal may use met5, so every wire of the block runs in the channels, openings and edge strips. A row of three 2 kB macros leaves about 800 um of the core width for its openings, which the rows share out by the nets that cross each opening. The widths below come from the first layout, whose placement had 40, 142, 329 and 24 nets across the south row's openings (west end, two gaps, east end), 239, 186, 332 and 64 across the middle row's and 287, 323, 485 and 115 across the north row's. The south row's second gap lies under the middle row's gap between the surfaces, so that the core clock trunk runs straight up from its pin. ``scripts/crossing_nets.tcl`` counts the crossing nets of a placement, opening by opening, against the met2 and met4 tracks that each offers.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Row
     - West end (um)
     - First gap (um)
     - Second gap (um)
     - East end (um)
   * - north
     - 189
     - 213
     - 319
     - rest, about 77
   * - middle
     - 150
     - 180
     - 440
     - rest, about 460
   * - south
     - 50
     - 152
     - 240
     - rest, about 357

The SRAM views obstruct met1 and met2 only from 0.62 um inside their outline, while the macro layouts have met1 up to the edge. Each macro therefore gets routing obstructions on met1 and met2 over its outline and 1 um beyond it. The macro pins lie on met3 and met4 and are not affected.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Row
     - Macros, west to east
     - Orientation
   * - north
     - ``u_corr_l5.u_code_mem``, ``u_corr_l5.u_spec_bank0``, ``u_corr_l5.u_spec_bank1``
     - MX, read faces south
   * - middle
     - ``u_snapshot``, ``u_corr_l1.u_surface``, ``u_corr_l5.u_surface``
     - MX, R0 and MX, each surface's write face toward its own correlator
   * - south
     - ``u_corr_l1.u_code_mem``, ``u_corr_l1.u_spec_bank0``, ``u_corr_l1.u_spec_bank1``
     - R0, read faces north

The 2 kB macro has its read data (``dout1``), ``clk1`` and ``addr1[1:0]`` on one long face, and its write data (``din0``), write mask, ``addr0[1:0]`` and ``addr1[8:7]`` on the other. The other port 0 pins lie on the west short face, and ``csb1`` with ``addr1[6:2]`` on the east short face. The read faces of each correlator's row therefore face the channel between that row and the middle row, where the butterfly, product, power and load logic of that correlator is placed (the L1 channel and the L5 channel). The write buses of the banks reach their write faces through the gaps between macros and along the strip between the row and the die edge. Each gap carries the read address of the macro on its west side and the write controls of the macro on its east side.

In the middle row the capture unit lies between the west edge and the snapshot, whose port 0 controls face west. The scheduler and combiner lie in the wide gap between the two surfaces, which also holds the trunk end of the core clock, the two unit gates and the core reset synchronizer. The register file runs along the north edge, above the north row. The free height of the core beside the three rows is divided in the ratio 1.5, 3, 3 and 2 between the south strip, the L1 channel, the L5 channel and the north strip. The middle row is aligned at its top, so the L1 channel also gets the 30 um by which the snapshot is taller than the surfaces. Each arrangement is judged by its crossing-net counts, a global route trial and the congestion map before the clock tree is built.

The standard cells take about 8% of the core area outside the macros, so the placer spreads them to a target density of 40% and every cell keeps one free site on each side, in global and detailed placement and in every later legalization. The free sites give the router room to reach the cells' met1 pins: route6, without them, ended its detailed route with two thirds of its 10,798 violations, nearly all met1 shorts, in one strip of 400 by 200 um of the L5 channel where the cells stood at a third of the area.

Pins are placed on three edges, next to the logic that serves them: the sample bus on the west edge within the middle row's height, beside the capture unit, the AHB-Lite port and ``irq`` on the north edge along the register file, and the core clock, core reset and test ports on the south edge. The east edge has no pins. The list of pins by edge and layer is in the integration notes.

Signals and clocks use met1 to met4, and no signal uses met5. The power grid has three levels.

- Rails on met1 (0.48 um) along the standard-cell rows.
- Vertical straps on met4, 1.6 um wide at a pitch of 40.48 um, over the standard-cell area. The SRAM LEFs block met1 to met4 over each whole macro, rings included, so no met4 strap crosses a macro.
- Horizontal straps on met5, 1.6 um wide at a pitch of 55.2 um, across the whole block. They join the met4 straps and, through via4, the met4 segments of every macro ring, which is the only way to reach a macro supply. These straps are the part of the chip's met5 grid that lies over the block, and they are the supply pins of the block over their whole length.

Each clock enters at its pin through a buffer. The ``clk_core`` pin sits on the south edge under the middle row's gap between the surfaces, and its root buffer drives one trunk segment straight up to the trunk end in that gap, where the two unit gates sit. The ``clk_smp`` tree serves the capture unit and the snapshot write port near the west edge, and the ``clk_ahb`` tree the register file along the north edge. The trunk uses met3 and met4 with a rule of double width and spacing.

Sizes and margins
-----------------

Cycle budget
~~~~~~~~~~~~

One L1 bin takes at most 11,984 core cycles against 12,500, as in Timing of a search, which leaves 516 cycles (4%). A search first prepares the code half-spectrum: the load of 1,024 code samples at two a cycle, the forward transform, the half-spectrum write of one word a cycle and eleven turnarounds.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Step of a six-bin search without L5 confirmation
     - Core cycles
   * - request through the request queue, at most
     - 6
   * - code half-spectrum: 512 + 5,120 + 512 + 11 x 8 + 40
     - 6,272
   * - six bins of 11,984
     - 71,904
   * - two surface scans of 512 words, with their pipelines
     - 1,040
   * - result record through the result queue (six clk_ahb cycles)
     - 12
   * - total, against 95,000
     - 79,234

The margin is 15,766 cycles (17%), and the search takes about 0.97 ms. Both throughput figures are measured at the ports by the workload run of the testbench. ``search_cycles`` counts the core cycles from the acceptance of a six-bin request without L5 confirmation to its result, and ``bin_cycles`` is the difference between that and a one-bin request, divided by five. The wait for an L5 window (at most 1.1 ms) lies outside the budget. The timeouts leave margin over the longest regular wait. An L1 record waits at most 1 ms for its strobe and takes 1 ms (2 ms against 2.5 ms), and an L5 window waits at most 1 ms for its start and takes 0.1 ms (1.1 ms against 1.25 ms).

Butterfly timing
~~~~~~~~~~~~~~~~

The read data of a macro arrives after the falling edge, so the register at edge 1 gets half a period of clk_core, 6.109 ns, less the macro output delay (at most 0.53 ns in the typical model), 0.37 ns of uncertainty and its own setup. That register is placed beside the ``dout1`` pins for this reason. The other stages of the butterfly have a whole period each. Because the macro model is typical only, the slack of the half-period path is an estimate.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

Starting utilization is the instance area of the synthesized netlist, standard cells with scan flops and the nine macros, over the core area. It is the figure that ``initialize_floorplan -utilization`` and the placement check of sign-off count. The outline is fixed: a die of 2,866.72 by 2,053.60 um (5.887 mm2, aspect 1.396) and a core of 2,846.48 by 2,031.84 um, inset by 10.12 um at the west and east and 10.88 um at the south and north. It was sized at 46% and a core aspect of 1.4 from the netlist of the RTL with the scheduler's request-field enable (see Idle power), 276,394 um2 of cells with scan flops, and the floorplan stage draws it from these figures whatever netlist it reads. The utilization script fails when the netlist lies more than one point off 46% over this core, or when the floorplan's die or core differs from it. The macro sizes are taken from the macro LEF files, and the nine macros have 2,385,755 um2. They take 41% of the core, and 3.4 mm2 remain for cells and wires. The limits hold the die area between 5.76 and 6.00 mm2 and its aspect between 1.35 and 1.45.

The first layout counted the utilization over the core less the macros and their keep-outs. That gave a core of 3.59 mm2 with the macros at 66% of it, 74% by the count above on the synthesized cells and 76% in the placement check on the routed cells. Its global route used 72% of the tracks and overflowed by 100,286, nearly all where nets crossed the macro rows, because each row of three 2 kB macros left only 192 um of a 2,241 um core for its gaps and ends. That outline is withdrawn, and its figures remain in the run records of route1 to route5.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static drop is at most 3% of 1.8 V, 54 mV, on each rail, measured from the met5 pins at the typical corner with the power of the workload. Each macro counts as 5 mW, 2.78 mA at 1.8 V, so the nine draw 25 mA. The standard-cell power comes from the power run on the routed netlist and is given by the run records.

The met4 sides of every macro ring are at least 388 um long, so at least seven met5 straps of each net cross the ring, each over both of its met4 sides with one via4 (0.38 ohm) at each crossing. That is 0.03 ohm and under 0.1 mV for 2.78 mA. Over the standard cells, each 10 mW of power spread over the 1.087 mm2 of placement area draws 5.1 mA/mm2. A met1 rail between two met4 straps of its net (40.48 um, 10.5 ohm) then carries 0.6 uA and drops under 1 uV, and a met4 strap between two met5 straps (55.2 um, 1.6 ohm) carries 11 uA and drops about 2 uV, both fed from both ends. The via stacks add under 10 uV. Where the density is ten times the average the drop is ten times larger, which still leaves it well under 1 mV for each 10 mW, so nearly all of the 54 mV is margin. The drop along the met5 straps themselves belongs to the chip grid and is treated in the integration notes.

Clock tree
~~~~~~~~~~

The clk_core tree must have an insertion delay of at most 3.5 ns and a skew of at most 0.6 ns at the slow corner, over every sink including the 17 SRAM clock pins. Every clock pin must see at most 150 ps of slew at the typical corner. The farthest sink lies 3.45 mm of Manhattan distance from the pin. The tree is built by structure, level by level.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Level
     - Cells
   * - root
     - ``clkbuf_16`` at the pin
   * - trunk
     - one segment of about 1,020 um on met3 and met4, double width and spacing, to a ``clkbuf_16`` at the trunk end in the middle row's gap between the surfaces
   * - unit stage
     - the two unit gates (``sdlclkp_4``) and the near buffer, a ``clkbuf_16`` that stands in the gate's stage for the scheduler, the combiner, the core ends of the crossings and the synchronizers
   * - branch stage
     - beside each of the three, a register buffer and a leaf-gate buffer, and for the near branch one more buffer beside its register buffer, so that it has the correlators' stage count
   * - trees
     - one tree below each branch buffer and below each leaf gate, built by the tree builder in clusters of at most 24 pins within 80 um, with no latency balancing and no dummy loads
   * - leaf
     - a ``clkbuf_8`` beside each SRAM clock pin on the leaf level of its branch, and beside any clock pin more than 90 um from its driver (30 um for a leaf gate)

The leaf gates take their clock one level above the registers, since a gate adds its own stage and subtree. A gate that drives further gates, such as the result queue's storage gate, stays on its driver's net. No delay-buffer chain stands anywhere in the tree.

Segment delays were measured on a repeated ``clkbuf_16`` segment at ``ss_100C_1v60`` with the 5% late derate and wires estimated from placement (run clock_segment). An 800 um segment takes 0.67 ns/mm on met3 and 0.55 ns/mm on met4, and a rule of double width and spacing changes this by under 1%, because the output resistance of the buffer driving the wire capacitance sets the delay. The trunk is therefore one segment. The budget of the slowest path is as follows, against what the first tree of the new outline gave (run route6, estimated from placement).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Level
     - Budget (ns)
     - Skew share (ns)
     - route6 (ns)
   * - pin, root buffer and trunk
     - 0.47
     - 0.00
     - 0.79
   * - unit gate or near buffer
     - 0.46
     - 0.10
     - 0.34 to 0.46
   * - branch buffers and trees, leaf included
     - 2.31
     - 0.35
     - 2.4 to 3.8
   * - reserve
     - 0.26
     - 0.15
     -
   * - limit
     - 3.50
     - 0.60
     - 4.97 and 1.87

The tree builder's binary trees below the branch buffers are deeper and less even than the budget: a tree of 1,000 registers spread over a 2.8 mm channel has four to five levels of 0.35 to 0.6 ns and spreads its leaves over about 1 ns. The run records give the figures of each run. clk_smp and clk_ahb have no insertion limit of their own. Their port budgets are counted from the mean clock arrival at the port registers. Each of them reaches its registers through up to two gates (the capture unit's record gate and its leaf gates on clk_smp, the request queue's entry gate and its leaf gates on clk_ahb). Every group of sinks on a net therefore takes a ``clkbuf_16`` level buffer beside the net's driver for each gate stage that it lacks, so that free registers, registers behind one gate and registers behind two all see two stages ahead of their own subtree. route6, without them, clocked the free registers 2.5 ns (clk_smp) and 1.7 ns (clk_ahb) ahead of the gated ones at ss.

Idle power
~~~~~~~~~~

With no request queued and all three clocks running, the standard-cell power must be at most 15% of the full-load power of the workload run. In that state both unit gates are closed, and only the core trunk up to the gates, the scheduler with its enable-gated registers, the synchronizers, the capture unit's strobes and counts, and the AHB front end still switch. The breakdown of the first layout's idle power by clock and unit is in the run record idle_power_route5: its clk_core tree drew 4.25 mW of the 6.27 mW, 2.13 mW of it in the delay-buffer chain of the tree builder, which the structured tree does not have. The scheduler's 70 request-field registers load only in the cycle that takes a request from the queue's head, so that their leaf gate stays closed while the engine waits; route11's breakdown (run record idle_power_route11) found them clocked in every idle cycle, at 0.57 mW of its 3.64 mW. The gates near the root make the idle power small because the clock tree's own switching dominates standard-cell power while the engine waits. The idle run of the testbench gives the activity, and the idle power script on the routed netlist gives the ratio, which the run records hold.
