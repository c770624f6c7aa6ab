YAMBA-ACQ interface
===================

YAMBA-ACQ is seen by the receiver through three clock domains: the sample bus from the front end, an AHB-Lite slave with an interrupt, and the core clock that runs the engine. This document gives every port, register, request and result field, and the outcome wherever two requests meet on one resource. The engine itself is described in the specification.

Ports
-----

Every output is driven straight from a register. Inputs of the sample bus are registered at the pins.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Core clock, 81.84 MHz in function mode, 25 MHz in scan shift.
   * - ``rst_core_n``
     - in
     -
     - Core domain reset, active low, asserted asynchronously.
   * - ``clk_smp``
     - in
     -
     - Front-end sample clock, 40.96 MHz.
   * - ``rst_smp_n``
     - in
     -
     - Sample domain reset, active low.
   * - ``smp_l1_data[3:0]``
     - in
     - clk_smp
     - L1 sample ``{I[1:0], Q[1:0]}``, taken when ``smp_l1_valid`` is high.
   * - ``smp_l1_valid``
     - in
     - clk_smp
     - One cycle in 40 (1.024 Msps).
   * - ``smp_l5_data[3:0]``
     - in
     - clk_smp
     - L5 sample, same format, taken when ``smp_l5_valid`` is high.
   * - ``smp_l5_valid``
     - in
     - clk_smp
     - One cycle in 4 (10.24 Msps).
   * - ``smp_epoch``
     - in
     - clk_smp
     - Millisecond strobe, one cycle wide, high together with the valids of the first L1 and L5 samples of a millisecond.
   * - ``clk_ahb``
     - in
     -
     - AHB fabric clock, 50 MHz.
   * - ``rst_ahb_n``
     - in
     -
     - Fabric reset, active low, released synchronously to ``clk_ahb`` by the fabric.
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     - clk_ahb
     - AHB-Lite slave inputs. ``ahb_hburst`` and ``ahb_hprot`` are not used.
   * - ``ahb_hreadyout``, ``ahb_hrdata[31:0]``, ``ahb_hresp``
     - out
     - clk_ahb
     - AHB-Lite slave outputs.
   * - ``irq``
     - out
     - clk_ahb
     - Interrupt, active high, level.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Low in function mode.
   * - ``test_mode``
     - in
     -
     - Test mode. Low in function mode. Bypasses the reset synchronizers and opens every clock gate's test enable.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - Scan chain inputs and outputs, one per chain.

A sample field is a sign and magnitude pair for each of I and Q. Bit 1 of a pair is the sign (1 for negative) and bit 0 the magnitude (1 for 3, 0 for 1), so the pair ``2'b11`` is -3 and ``2'b00`` is +1. ``smp_l1_data[3:2]`` is I and ``smp_l1_data[1:0]`` is Q.

Register map
------------

The slave decodes ``ahb_haddr[11:0]`` as a 4 kB window. Every register is 32 bits wide and must be accessed as a word (``ahb_hsize`` = 2) at an aligned address. Reserved bits read as zero and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5941_4301.
   * - 0x004
     - ``STATUS``
     - RO
     - See the table below.
   * - 0x008
     - ``IRQ_ENABLE``
     - RW
     - Bit 0 enables the result interrupt, bit 1 the core reset interrupt. Reset value 0.
   * - 0x00C
     - ``IRQ_STATUS``
     - RO, W1C
     - Bit 0 is high while a result record is available (read only). Bit 1 is set while ``STATUS.core_reset`` is high and is cleared by writing 1. A fabric reset alone does not set it.
   * - 0x010
     - ``OFFSET``
     - RW
     - Bits 13:0, the inter-band delay offset in L5 samples, two's complement (-8192 to 8191). Reset value 0. Copied into each request when it is pushed.
   * - 0x020
     - ``REQ_DOPPLER``
     - RW
     - Bits 15:0, first Doppler bin in hertz, two's complement. Bits 27:16, bin step in hertz (0 to 4095). Reset value 0.
   * - 0x024
     - ``REQ_THRESHOLD``
     - RW
     - Bits 12:0, detection threshold in units of surface power. Reset value 0.
   * - 0x028
     - ``REQ_PUSH``
     - WO
     - A write pushes one request. Bits 5:0 satellite (PRN 1 to 32), bits 10:8 bin count less one, bit 12 L5 confirmation, bit 16 capture command. Reads return zero.
   * - 0x040
     - ``RES_WORD0``
     - RO
     - Head result record, word 0.
   * - 0x044 to 0x050
     - ``RES_WORD1`` to ``RES_WORD4``
     - RO
     - Head result record, words 1 to 4.
   * - 0x054
     - ``RES_POP``
     - WO
     - A write of any value removes the head record. Reads return zero.

``STATUS`` is a collection of synchronized copies, each at most six ``clk_ahb`` cycles old.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``req_full``
     - The request queue holds four requests.
   * - 1
     - ``req_empty``
     - The request queue is empty. A request being run by the engine is no longer in the queue.
   * - 2
     - ``res_valid``
     - At least one result record is available.
   * - 3
     - ``res_full``
     - The result queue holds four records.
   * - 4
     - ``core_reset``
     - ``rst_core_n`` is low, as seen through a two-flop synchronizer in ``clk_ahb``.
   * - 5
     - ``smp_reset``
     - The sample domain is in reset.
   * - 6
     - ``busy``
     - The engine is running a request.
   * - 7
     - ``record_valid``
     - The snapshot holds a complete L1 record.
   * - 11:8
     - ``next_tag``
     - Tag that the next pushed request will carry.
   * - 18:16
     - ``req_count``
     - Requests in the queue, 0 to 4.
   * - 22:20
     - ``res_count``
     - Records in the result queue, 0 to 4.

Requests
--------

A write to ``REQ_PUSH`` takes the current ``REQ_DOPPLER``, ``REQ_THRESHOLD`` and ``OFFSET`` with the written fields, gives the request the tag ``next_tag`` and appends it to the request queue, which holds four. ``next_tag`` then counts up by one, modulo 16. It returns to 0 only at a reset of the fabric domain. The engine runs requests strictly in queue order, one at a time, and a request's fields never change once it is pushed.

There are two kinds of request.

- A capture command (bit 16 set) records a new L1 snapshot: the 1,024 L1 samples that start with the next epoch strobe. Only the tag is used of its fields.
- A search (bit 16 clear) searches the current L1 record for one satellite over ``bin count`` Doppler bins, bin ``b`` at ``first + b * step`` hertz, and confirms each detection with an L5 window when bit 12 is set.

A search that follows a capture command in the queue uses the record of that command. A capture command that is queued behind searches waits for them to end. A search never sees a record that is half written, because no capture runs while a search runs.

The satellite must be 1 to 32. A search with another value is not run and gives one record with status 8, whether or not a record is valid. A capture command makes the current record invalid when it is armed, and only its successful completion makes the new one valid. A sample domain reset while no capture is pending leaves the record valid. A capture or window that would be armed while the sample domain is in reset is not armed, and the request ends at once with status 6.

Result records
--------------

Every request gives one or two result records, the last of them marked. A record is five words, read at ``RES_WORD0`` to ``RES_WORD4`` while it is at the head of the queue, and removed by a write to ``RES_POP``. If the result queue is full, the engine waits, so no record is lost.

.. list-table::
   :header-rows: 1
   :widths: 10 10 24 56

   * - Word
     - Bits
     - Field
     - Meaning
   * - 0
     - 5:0
     - ``prn``
     - Satellite field of the request as written (0 for a capture command).
   * - 0
     - 9:6
     - ``tag``
     - Tag of the request.
   * - 0
     - 13:10
     - ``status``
     - See the status table.
   * - 0
     - 14
     - ``last``
     - This is the last record of the request.
   * - 0
     - 15
     - ``candidate``
     - 1 in the second record of a ``DETECTED`` or ``CONFIRMED`` pair, otherwise 0.
   * - 0
     - 31:16
     - ``l1_epoch``
     - Epoch count at the first sample of the L1 record used, or recorded by a capture command.
   * - 1
     - 16:0
     - ``doppler``
     - Doppler of the L1 bin of the detection in hertz, two's complement. For a ``CONFIRMED`` record it is that of the detection whose window holds the candidate.
   * - 2
     - 9:0
     - ``l1_lag``
     - L1 code phase in L1 samples, 0 to 1023: the detection's lag ``t1``, or for a ``CONFIRMED`` record the L1 lag to which the candidate's L5 lag maps.
   * - 2
     - 29:16
     - ``l5_phase``
     - L5 code phase in L5 samples from the epoch, 0 to 10239, that is ``(S + l) mod 10240``.
   * - 3
     - 12:0
     - ``l1_power``
     - L1 surface power at the L1 lag of the candidate.
   * - 3
     - 28:16
     - ``l5_power``
     - L5 surface power at the candidate's L5 lag ``l``.
   * - 4
     - 13:0
     - ``power``
     - Combined power, ``l1_power + l5_power``.
   * - 4
     - 31:16
     - ``l5_epoch``
     - Epoch count at the first sample of the candidate's L5 window.

Fields that a status does not use read as zero.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Status
     - Name
     - Meaning and fields
   * - 0
     - ``DETECTED``
     - Search without L5 confirmation. One record per detection (one or two). ``l1_lag``, ``doppler``, ``l1_power``, ``power`` (equal to ``l1_power``) and ``l1_epoch`` are set.
   * - 1
     - ``CONFIRMED``
     - Search with L5 confirmation. One record per combined candidate (one or two). Every field is set.
   * - 2
     - ``NO_DETECTION``
     - No lag lies above the threshold. One record whose ``l1_lag``, ``doppler`` and ``l1_power`` give the strongest lag, with ``l1_epoch`` set.
   * - 3
     - ``L5_TIMEOUT``
     - An L5 window was not captured within 1.25 ms of arming. One record with the detection's ``l1_lag``, ``doppler`` and ``l1_power``, and ``l1_epoch``. The request ends there.
   * - 4
     - ``CAPTURED``
     - A capture command completed. ``l1_epoch`` is set.
   * - 5
     - ``CAPTURE_TIMEOUT``
     - A capture command did not complete within 2.5 ms. The record is no longer valid.
   * - 6
     - ``SAMPLE_RESET``
     - The sample domain was in reset while a capture or an L5 window was pending. For a capture command the record is no longer valid. For a search, the fields are as for ``L5_TIMEOUT``.
   * - 7
     - ``NO_RECORD``
     - A search found no valid L1 record. No field is set.
   * - 8
     - ``BAD_REQUEST``
     - The satellite is outside 1 to 32.

The epoch count is a 16-bit count of epoch strobes since the sample domain left reset, which the first strobe makes 1.

Bus protocol
------------

The slave follows AHB-Lite. ``ahb_hready`` high with ``ahb_hsel`` and a NONSEQ or SEQ transfer starts an access. IDLE and BUSY transfers get a zero-wait OKAY response. A write completes with no wait state. A read takes one wait state, and ``ahb_hrdata`` is valid in the cycle in which ``ahb_hreadyout`` returns high. It then holds that value until the next read completes, and it is zero from a fabric reset until the first read. A read that gets an error leaves ``ahb_hrdata`` unchanged. ``ahb_hreadyout`` is high during reset.

An error takes the usual two cycles: ``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high. An access that gets an error, a read as well, takes these two cycles in all, outside the wait states after a fabric reset. A write that gets an error has no effect. These accesses get an error:

- any address outside the register map, or a size other than a word
- a write to ``REQ_PUSH`` while the request queue is full
- a read of ``RES_WORD0`` to ``RES_WORD4`` or a write to ``RES_POP`` while the result queue is empty
- a write to ``REQ_PUSH``, a read of a ``RES_WORD`` or a write to ``RES_POP`` while ``STATUS.core_reset`` is set

Writes to read-only registers are ignored with an OKAY response.

Interrupt
---------

``irq`` is high while ``IRQ_ENABLE[0]`` is set and a result record is available, or while ``IRQ_ENABLE[1]`` and ``IRQ_STATUS[1]`` are both set. It is a registered output and follows a change of its conditions within two ``clk_ahb`` cycles.

Ordering of concurrent requests
-------------------------------

Request push against the engine's read of the queue
   The queue is an asynchronous FIFO. A push into a queue that the engine is reading takes effect normally. The engine sees a new request no earlier than three and no later than six ``clk_core`` cycles after the write's data phase, and ``STATUS.req_count`` falls within six ``clk_ahb`` cycles after the engine takes a request. A push that finds the queue full gets an error. The order between a push and the engine's read in the same period is free, and either order gives the same queue contents.

Result pop against a result write
   The same holds for the result queue. A record written by the engine can be read at most six ``clk_ahb`` cycles later. A pop while the engine writes removes the head record and never the one being written.

Both correlators on snapshot port 1
   The L1 correlator has priority, and the L5 correlator waits while the L1 correlator reads. Because requests run one at a time and the L5 correlator only loads after the L1 search has ended, the two never meet in normal operation.

Capture command against a running capture
   Capture commands are queued requests, so a command never meets a running capture or search. The L5 windows of a search are captured while no other capture runs.

Offset write against a running request
   ``OFFSET`` is copied when a request is pushed. A later write affects only later requests.

AHB access during a domain's reset
   While ``rst_ahb_n`` is low the slave accepts no transfer and holds ``ahb_hreadyout`` high. In the first cycles after ``rst_ahb_n`` rises, the slave inserts wait states until the rest of the register file has left reset, at most three wait states in all, a read's own included, and then completes the access. While ``STATUS.core_reset`` is set, accesses that need the core domain get an error, and all others complete normally. A fabric reset also resets the core domain, which leaves reset up to three ``clk_core`` cycles after the register file. A request pushed in that time waits in the queue and is run normally.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a synchronizer in its domain (the AHB front end excepted, which takes ``rst_ahb_n`` directly). Each clock must run while its reset port is high. A front end that stops clk_smp holds rst_smp_n low from before the clock stops until it runs again. A reset clears both ends of every crossing that it touches. The far end is cleared by the reset state passed through a two-flop synchronizer, so it is cleared two to three of its own cycles later, and it reads as empty or idle meanwhile. Every toggle and Gray pointer passes through four flops, so that a clear always arrives before the change that the reset made at the near end.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What it clears
     - What the other domains see
   * - ``rst_ahb_n``
     - The register file, both queues, the tag count, ``OFFSET``, ``IRQ_ENABLE`` and ``IRQ_STATUS``. Through the core domain it also ends the running request and any capture, without a result record.
     - The engine stops and clears as for a core reset. No record of a request pushed before the reset is ever delivered.
   * - ``rst_core_n``
     - The scheduler, both correlators, the combiner and the core ends of all crossings. The running request ends without a record, and the L1 record is no longer valid.
     - Both queues are emptied. ``STATUS.core_reset`` is set while the clear lasts and ``IRQ_STATUS[1]`` is set. A capture in progress is abandoned.
   * - ``rst_smp_n``
     - The capture unit, its sample and epoch counts, and the sample ends of the capture crossings.
     - A capture command or L5 window that is pending ends with status 6. ``STATUS.smp_reset`` is set while the reset lasts.

Each reset must be held low for at least 100 ns, four cycles of ``clk_smp``, while all three clocks run. That covers a two-flop synchronizer in the slowest domain that a reset reaches, with the one-cycle uncertainty of its first stage and the chained clear from the core domain into the sample domain. A shorter pulse can leave one end of a crossing uncleared.

Sample stream
-------------

The L1 and L5 samples are counted from the epoch strobe. The L1 record starts with the L1 sample that accompanies the first epoch strobe after the capture is armed. Each strobe restarts the L5 count at 0 and makes it valid. The count becomes invalid when it would pass 10,239 without a strobe, and at a sample domain reset, and stays invalid until the next strobe. An L5 window starts at the first L5 sample whose valid count equals its start count ``S``, and takes 1,024 consecutive L5 samples, across an epoch strobe if one falls inside. A window armed while the count is invalid waits for a strobe, so it ends with ``L5_TIMEOUT`` if none comes within 1.25 ms of arming.
