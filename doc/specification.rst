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

The datapath width ``FFT_WIDTH`` (written W below) is a parameter of the top, from 14 to 16. The memories keep 16-bit I and Q fields whatever the width, with values sign-extended.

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

for each of the real and imaginary parts. Both transforms halve every stage, so no stage can overflow: the load values have a magnitude of at most 0.52 times ``2^(W-1)``, no butterfly raises the largest magnitude by more than one unit, and the product is clamped to ``2^(W-2)`` per part.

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

A capture command that has not completed 2.5 ms (204,600 core cycles) after arming ends with ``CAPTURE_TIMEOUT``, and an L5 window that has not completed 1.25 ms (102,300 core cycles) after arming ends the search with ``L5_TIMEOUT``. In both cases the scheduler cancels the capture and waits for the capture unit to acknowledge the cancel, or for the sample domain to be in reset, before it arms another. Each command and its completion carry a two-bit identifier, and a completion whose identifier is not that of the command in progress is ignored.
