YAMBA-ACQ design review
=======================

The plan of YAMBA-ACQ was reviewed against the requirements before design work began, by working concrete cases through it: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the hazards of the design itself. Only faults shown with a failing case were kept. Findings R1 to R14 come from the review of the first plan, C1 to C5 from a second review of the revised plan, and O1 to O5 from the review of the outline and clock plan that the first full layout (route5) made necessary. Every fix is part of the specification or the interface document, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 30 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The forward butterfly multiplied before its sum and difference, as a decimation-in-time butterfly does. In forward stage 0, address 513 received x[1] - W x[513] instead of (x[1] - x[513]) W, so every forward stage but the last was wrong.
     - serious
     - A sum and difference at edge 2 for forward passes and another at edge 6 for inverse passes, each bypassed in the other direction. Read-to-write latency stays at seven cycles.
     - Butterfly unit bench at a twiddle other than one. Transform unit bench against the model on an impulse, a tone and random data at W = 14, 15 and 16. ``+test=tone``.
   * - R2
     - With every AHB input registered at its pin, ``ahb_hreadyout`` in the data phase could not depend on the transfer just addressed. An IDLE transfer got a wait state or a read returned stale data.
     - serious
     - The ``ahb_hreadyout`` and ``ahb_hresp`` registers decode the raw ``ahb_hsel``, ``ahb_htrans[1]``, ``ahb_hwrite`` and ``ahb_hready``. IDLE and BUSY get a zero-wait OKAY, reads take one wait state, and ``ahb_hreadyout`` is high in reset.
     - ``+test=ahb`` with protocol assertions on back-to-back, IDLE and BUSY transfers and on read data.
   * - R3
     - A core reset after five pushes cleared only the read pointer of the request queue, and the core then ran five phantom requests from a four-entry queue. A sample reset alone cleared the capture unit's copy of the command toggle, so it captured again without a command while the L1 correlator was reading.
     - serious
     - Every reset clears both ends of each crossing that it touches, the far end synchronously through a two-flop synchronizer of the reset state, and the far end reads as empty or idle meanwhile. A core reset ends the running request. Each reset has a minimum length of 100 ns.
     - ``+test=reset_core``, ``+test=reset_smp`` and ``+test=reset_ahb`` in mid-traffic with entries and toggles pending, each with sweeps of resets at the minimum length of 100 ns across every cycle of a transfer between clocks and from random start states.
   * - R4
     - A master may start a transfer in the first cycle after ``rst_ahb_n`` rises, while a two-flop synchronizer still held the address-phase registers in reset. A request push completed OKAY and was lost.
     - serious
     - The AHB front end takes ``rst_ahb_n`` directly and inserts wait states until the rest of the register file leaves reset. The constraints time ``rst_ahb_n`` as a clk_ahb input in function mode, so that every flop that it clears directly leaves reset on one clk_ahb edge.
     - ``+test=reset_ahb``, with a push and a status read in the first cycle after release. ``+test=ahb``. Sign-off's recovery and removal checks on those flops at ss, tt and ff (route16: removal on all 56, worst +0.211 ns at ff, ``make reset-timing``).
   * - R5
     - A window that started ``S`` samples after the next epoch waited up to 2.1 ms (``t1`` = 25, armed just after an epoch). A stopped epoch strobe or a sample domain held in reset hung the engine, since requests run one at a time.
     - serious
     - The window starts at the next sample whose count within the millisecond equals ``S`` (at most 1.1 ms) and has its own address count. A timeout of 1.25 ms for a window and 2.5 ms for an L1 record ends the request with a status.
     - ``+test=edges`` with detections at ``t1`` = 0, 25, 948 and 1023. ``+test=timeouts`` with a stopped strobe and with the sample domain held in reset.
   * - R6
     - A code phase half-way between two lags put both lags above the threshold, so the second detection and its window repeated the first. The combiner likewise kept two adjacent lags of one L5 peak.
     - serious
     - The second detection lies more than 26 lags from the first around the code period, and the second candidate more than two L5 lags from the first.
     - ``+test=review``, a strong satellite at a half-lag phase beside a weaker peak, and the same pair across lags 1023 and 0.
   * - R7
     - The offset register in clk_ahb was read by the scheduler in clk_core. A write from 0x0FF to 0x100 during a request could be taken as 0x1FF or 0x000 and move the window out of the valid lags.
     - serious
     - The offset is copied into each request and travels in the request queue. The core reset state reaches the AHB side through a listed synchronizer.
     - ``+test=review``, an offset write while a request runs. The crossing check of sign-off.
   * - R8
     - Scaling the NCO step word by 115/154 ran the L5 NCO at ten times the intended frequency (22.4 kHz for a 3 kHz bin), and the L5 peak vanished.
     - minor
     - Requests carry hertz, and each correlator converts them with its own constant (``K1``, ``K5``), so the L5 step is the L1 step times 115/1540.
     - ``+test=edges`` at both ends of the Doppler range. Model self-test.
   * - R9
     - With lags ``2w`` and ``2w + 1`` in one surface word, the last inverse stage, which yields lags ``k`` and ``k + 512`` together, needed two read-modify-writes a cycle.
     - minor
     - L1 word ``k`` holds lags ``k`` and ``k + 512``. L5 lag ``l`` sits in word ``l mod 256``, half ``l div 256``, written with the mask.
     - ``+test=random`` and ``+test=tone`` against the model.
   * - R10
     - The lag mapping gave -16 for ``t1`` = 10 and ``l`` = 0, and 1041 for ``t1`` = 1015 and ``l`` = 511.
     - minor
     - ``(t1 + floor((l - 256 + 5) / 10)) mod 1024``, which also fixes the tie rule.
     - ``+test=edges``, the ``t1`` cases of R5.
   * - R11
     - Folding the code product into the last forward stage needs a second complex multiplier and a second code read.
     - minor
     - None needed. The remark was removed, and the cycle budget never counted on it.
     - ``+test=workload`` (``bin_cycles``).
   * - R12
     - The scan and the combiner read the L1 surface after the correlator had finished, when a closed unit gate would stop the clock of that macro.
     - minor
     - A unit's gate stays open while any unit reads its memories.
     - Combined results of ``+test=workload``. ``+test=idle`` with the idle power script.
   * - R13
     - At 0.5 mm2 of cells, 46% utilization on a 2,250 by 1,600 um core left 6.6 um of halo, and 20 um halos gave 61%.
     - minor
     - Utilization counts the macros and their 10 um halos out of the core, which gives about 2,270 by 1,615 um with 60 um between macros in a row.
     - Floorplan check, with the utilization report of the first floorplan.
   * - R14
     - An array multiplier with ripple carry does not fit one 12.218 ns stage at the slow corner.
     - minor
     - Radix-4 Booth partial products, a reduction tree and prefix adders at edges 2, 5 and 6.
     - Placement run, timing at ``ss_100C_1v60``.
   * - C1
     - A capture command had no order against running and queued requests, and it could overwrite the L1 record while a search was reading it.
     - serious
     - Capture commands are queued requests and run in queue order.
     - ``+test=review``, a capture command queued behind a search and a search queued behind a capture command.
   * - C2
     - A capture that timed out stayed armed, and its late completion was taken as the window of the next request.
     - serious
     - The scheduler cancels a timed-out capture and waits for the acknowledgement. Each command and completion carry a two-bit identifier, and a completion of another command is ignored.
     - ``+test=timeouts``.
   * - C3
     - After a sample-domain reset the L5 count was wrong until the next strobe, and windows still started on it.
     - serious
     - The L5 count has a valid flag, set by an epoch strobe and cleared by the reset or by the count passing 10,239.
     - ``+test=reset_smp``, a window armed after a sample reset. ``+test=timeouts``.
   * - C4
     - A reset could make a toggle, command or Gray pointer change emerge in the far domain before the far end was cleared, and the far end took it as a transfer.
     - serious
     - Toggles and Gray pointers pass through four flops against two for the reset state, so the clear always arrives first.
     - The minimum-length reset sweeps of ``+test=reset_core``, ``+test=reset_smp`` and ``+test=reset_ahb``, a reset in each cycle of a transfer between clocks. The crossing check of sign-off lists the synchronizers. Zero-delay simulation gives every synchronizer a fixed latency, so the order of clear and change rests on the four-against-two structure and is not shown by a test.
   * - C5
     - An AHB reset alone left the running request alive, and its result was delivered as the first record after the reset.
     - serious
     - The AHB reset state clears the core domain and, through it, the capture control. Results carry the request tag.
     - ``+test=reset_ahb``.
   * - R15
     - At 46% with 10 um halos, the channels of the first legal placement held 0.87 mm2, and a global route on met1 to met4 needed 118.8% of their capacity (met2 at 155%), because the SRAM views block met1 to met4 over each macro and no signal may use met5.
     - serious
     - Each macro gets a 30 um keep-out, counted out of the core like the halo, and the rows end 30 um inside the core. Usage fell to 72 to 81%, but vertical overflow where wires cross the macro rows remains, so the macro arrangement is still open.
     - Global route runs place2 and route1 to route3 (runs/), the floorplan check.
   * - O1
     - Utilization counted over the core less the macros and their 30 um keep-outs gave a core of 3.59 mm2 with the macros at 66% of it. The first global route (route5) used 72% of all tracks and overflowed by 100,286 where nets crossed the macro rows, since each row of three 2 kB macros left 192 um of its 2,241 um for gaps and ends.
     - serious
     - Starting utilization counts the cells and the macros over the core, as the floorplan tool and sign-off do, which gives a core of 5.79 mm2 at 46%. The openings of each row are sized from the nets that cross them. The limits hold the die area and aspect.
     - The utilization script, which fails on route5's outline at 74.1% (runs/utilization_old_outline.rst). The crossing-net counts and the global route of route6 (runs/route6.rst).
   * - O2
     - With the correlator leaves at about 3 ns, a scheduler or combiner register near the trunk end arrived at about 1.6 ns and an ungated synchronizer at about 1.1 ns, a skew of 1.4 to 1.9 ns against 0.6 ns, on paths that link these groups (commands, snapshot arbitration, the request queue's read side, the synchronized resets).
     - serious
     - The near units' branch gets a buffer in the stage of the unit gates and one more beside its register buffer, the leaf gates of every branch take their clock one level above the registers, and the SRAM clock pins join the leaf level of their branch.
     - The clock script at ss on every clk_core sink, and hold in shift mode (runs/route6.rst, runs/route7.rst: hold passes in both modes, the skew of 2.976 ns at ss is still a miss).
   * - O3
     - The farthest sink lies 3.45 mm from the pin. At the 0.88 ns/mm of the plan's trunk budget the insertion is 3.8 ns before derate, against 3.5 ns.
     - serious
     - Segment budgets come from a measured ``clkbuf_16`` segment at ss with the derate (runs/clock_segment.rst): the trunk is one segment from the root buffer to the gates, and each gate drives its branch buffers beside it.
     - The clock script at ss on the routed layout (runs/route6.rst, runs/route7.rst: 6.446 ns, still a miss).
   * - O4
     - The first layout had the unit gates and measured 6.27 mW at idle against the 5.42 mW allowed. Removing its delay-buffer chain was estimated to save well under 1 mW.
     - serious
     - The idle power is broken down by clock and unit (runs/idle_power_route5.rst). The register file's storage and configuration registers and the capture unit's record logic are gated by their enables, and the tree is built without delay buffers, which drew 2.1 mW at idle in route5. After route11 measured 15.4% (runs/idle_power_route11.rst: the scheduler's request fields, clocked in every idle cycle, drew 0.57 mW), those fields load only with a request.
     - The idle power script on the routed netlist (runs/route6.rst, runs/route11.rst, runs/route12.rst).
   * - O5
     - The withdrawn outline's 76% is sign-off's figure on the routed cells. On the synthesized cells it is 74%.
     - minor
     - Both figures are stated in the specification, section Outline and utilization.
     - The utilization script on route5's floorplan (74.1%).

Two budgets were close without a failing case. The clk_core insertion from a south pin to the north row was estimated at about 3.1 ns before derates against 3.5 ns, so the trunk runs to the die centre, and the clock script measures insertion and skew on the first clock tree. Idle power was estimated at about 10% of full load against 15%, and the idle power script measures it on the first routed netlist.
