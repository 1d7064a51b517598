Engine interface
================

The engine has two hardened levels. ``lmh_top`` is what the accelerator
sees: a weight stream from the HBM3E channel, a hidden-state stream from the
core cluster, a result stream back to it, an AHB-Lite register slave and the
handshake with the lanes' regulator. ``lmh_lane`` is placed eight times
inside it (``u_lane0`` to ``u_lane7``, lane 0 at the west end) and is
verified on its own with the ports listed at the end of this document.

Everything here is what the ports and registers show. How the engine
computes its results is in the engine specification, and the obligations on
the surrounding chip are in the integration notes.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 10 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 833 ps
   * - ``fabric_clk``
     - in
     - 1
     -
     - Fabric clock, 2.0 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core-domain reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric-domain reset, active low
   * - ``w_valid``
     - in
     - 1
     - core
     - Weight beat offered
   * - ``w_ready``
     - out
     - 1
     - core
     - Weight beat accepted (a register)
   * - ``w_data``
     - in
     - 512
     - core
     - One 64-bit slice per lane, lane L at bits 64L+63:64L
   * - ``w_scale``
     - in
     - 16
     - core
     - Scale sideband, two lanes' E8M0 scales a beat
   * - ``hs_tvalid``
     - in
     - 1
     - core
     - Hidden-state beat offered
   * - ``hs_tready``
     - out
     - 1
     - core
     - Hidden-state beat accepted (a register)
   * - ``hs_tdata``
     - in
     - 256
     - core
     - 32 E4M3 elements
   * - ``hs_tlast``
     - in
     - 1
     - core
     - Last beat of a step's hidden-state packet
   * - ``res_tvalid``
     - out
     - 1
     - core
     - Result beat offered
   * - ``res_tready``
     - in
     - 1
     - core
     - Result beat accepted
   * - ``res_tdata``
     - out
     - 64
     - core
     - Result beat
   * - ``res_tlast``
     - out
     - 1
     - core
     - Last of a step's 36 result beats
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - Byte offset in the register block
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - Transfer size (every size is taken as a word)
   * - ``ahb_hburst``
     - in
     - 3
     - fabric
     - Burst type (ignored)
   * - ``ahb_hprot``
     - in
     - 4
     - fabric
     - Protection (ignored)
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - Bus ready, the previous transfer on the bus has completed
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - This slave's ready
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - 0 OKAY, 1 ERROR
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - Read data
   * - ``pwr_lane_req``
     - out
     - 1
     - fabric
     - Request for ``VDD_LANE`` to the regulator
   * - ``pwr_lane_good``
     - in
     - 1
     - async
     - ``VDD_LANE`` is in its operating range
   * - ``irq``
     - out
     - 1
     - fabric
     - Interrupt, active high, from a register
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - both
     - Test mode
   * - ``scan_in``
     - in
     - 37
     - both
     - Chain inputs
   * - ``scan_out``
     - out
     - 37
     - both
     - Chain outputs

Scan chain 4L + c (c = 0 to 3) is lane L's chain c, chains 32 to 35 are the
top's core-clock chains and chain 36 is the top's fabric-clock chain.

Resets at the ports
-------------------

Both reset pins may be asserted and released at any time, asynchronously to
either clock. Each is synchronized inside its own domain, so its logic enters
reset up to three cycles of its clock after the pin falls and leaves reset
two to three cycles after the pin rises. Each reset pin must stay low for at
least 16 fabric-clock cycles (32 ns), with both clocks running.

Outputs reach their reset values once their logic is in reset. A beat that
completes on a stream in the cycles between the pin falling and the core
logic entering reset is lost, along with the step it belongs to.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Output
     - Core reset
     - Fabric reset
   * - ``w_ready``, ``hs_tready``
     - 0
     - unaffected
   * - ``res_tvalid``
     - 0, even in the middle of a packet
     - unaffected
   * - ``pwr_lane_req``
     - falls a few fabric cycles after the core logic enters reset
     - unaffected (the fabric copy has no reset)
   * - ``ahb_hreadyout``
     - unaffected
     - 1 while no transfer is captured, 0 for a captured transfer
   * - ``ahb_hresp``, ``ahb_hrdata``
     - unaffected
     - ``ahb_hresp`` 0, and ``ahb_hrdata`` 0 while no read is held
   * - ``irq``
     - unaffected
     - 0

No port accepts a transfer while the logic behind it is in reset, and each
port stays not ready from the release of its reset pin until its logic has
left reset. The streams are not ready after a core reset until a step opens
them. For AHB-Lite the address phase is captured by registers that have no
reset and sample whenever ``ahb_hready`` is high, so a transfer that arrives
during a fabric reset, or in the first cycle after it ends, is captured even
when ``ahb_hready`` comes from another slave. ``ahb_hreadyout`` is held low
for that transfer until the fabric logic has left reset, and the transfer
then completes normally on the registers' reset values.

Streams
-------

All three streams follow the AXI4-Stream handshake. A beat transfers at a
rising edge of ``core_clk`` at which valid and ready are both high. The
engine's ``w_ready`` and ``hs_tready`` are registers that never depend on
the partner's valid. ``res_tvalid`` never falls without a handshake, and
``res_tdata`` and ``res_tlast`` hold while ``res_tvalid`` is high and
``res_tready`` is low. The sources follow the same rules.

Hidden-state stream
~~~~~~~~~~~~~~~~~~~

A step's hidden-state packet is 4 x H / 32 beats: head 0's elements 0 to
H - 1, then heads 1, 2 and 3 in the same way, with ``hs_tlast`` on the last
beat and on no other. Beat k of a head carries its elements 32k to 32k + 31,
element e of the beat at ``hs_tdata[8e+7:8e]``. At H = 4,096 that is 512
beats of 128 per head.

The top splits each beat into two chain words, one a cycle, so ``hs_tready``
is low for one cycle after each beat it takes, in the load phase and in an
error discard. Beats are therefore taken at most every other cycle, and the
load takes at least H / 4 cycles. ``hs_tready`` is high only while a step's
packet is open. The packet opens when the step starts in the core and closes
with its first accepted beat that has ``hs_tlast``, early or not.
``hs_tready`` is high in the load phase and in an error discard. A beat
offered at any other time waits.

Weight stream
~~~~~~~~~~~~~

A step takes exactly rows x H / 8 weight beats, where rows is the step's
rows per lane. Beat b (counted from 0 within the step) carries, for every
lane at once, row r = b / (H / 8) of that lane and its elements 8q to 8q + 7
with q = b mod (H / 8). Lane L's slice is ``w_data[64L+63:64L]`` and element
8q + i of the row is at bits 8i + 7 to 8i of the slice. Lane L's row r is
engine row L x 1024 + r.

Each block of 32 elements of a row is four consecutive beats (4j to 4j + 3
of the row), and each lane has its own E8M0 scale per block. The sideband
carries them two lanes a beat. On beat q' = b mod 4 of a block,
``w_scale[7:0]`` is the scale of lane 2q' and ``w_scale[15:8]`` the scale
of lane 2q' + 1.

.. list-table::
   :header-rows: 1

   * - Beat of the block (b mod 4)
     - ``w_scale[7:0]``
     - ``w_scale[15:8]``
   * - 0
     - lane 0
     - lane 1
   * - 1
     - lane 2
     - lane 3
   * - 2
     - lane 4
     - lane 5
   * - 3
     - lane 6
     - lane 7

``w_ready`` is driven by the step sequencer alone. It is high in the compute
phase until the step's rows x H / 8 beats have been taken, every cycle with
``LANE_WEIGHTS`` = 8. With ``LANE_WEIGHTS`` = 4 it is low for one cycle after
each beat it takes, so beats are taken at most every other cycle. In an
error discard it is high every cycle. It is low at all other times, so
no beat beyond a step's count is ever taken. With ``w_valid`` high every
cycle and ``LANE_WEIGHTS`` = 8, a step's compute phase takes one beat a cycle
with no gap.

Result stream
~~~~~~~~~~~~~

A step that completes sends 36 beats: for head 0, 1, 2 and 3 in turn, eight
candidate beats (rank 0 to 7, best first) and then one LSE beat. ``res_tlast``
is on the 36th beat. Beats may be separated by idle cycles. A step that ends
with an error sends no beat.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Value
   * - 31:0
     - value
     - FP32 log-probability of the candidate, the head's LSE on the LSE beat,
       0 on an empty candidate slot
   * - 48:32
     - token
     - engine index x 8192 + engine row, 0 on the LSE beat and on an empty slot
   * - 51:49
     - rank
     - 0 to 7 on candidate beats (empty slots included), 0 on the LSE beat
   * - 53:52
     - head
     - 0 to 3
   * - 54
     - kind
     - 0 candidate, 1 LSE
   * - 55
     - valid
     - 1 on a candidate that exists and on every LSE beat, 0 on an empty slot
   * - 63:56
     -
     - 0

A head with no finite logit in the step has eight empty slots and an LSE of
negative infinity (0xFF800000).

Registers
---------

The register block is an AHB-Lite slave on ``fabric_clk`` with 32-bit
registers at word offsets. ``ahb_haddr[1:0]`` is ignored and every transfer
size reads or writes the whole word. ``ahb_hburst`` and ``ahb_hprot`` are
ignored. A transfer is captured in its address phase when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). Transfers of
type IDLE or BUSY get a zero-wait OKAY. An ERROR response takes two cycles, with
``ahb_hresp`` high in both and ``ahb_hreadyout`` low in the first. Every
transfer completes with no wait state except in the cases listed under
Requests that meet.

Registers marked core are handled in the core domain. They answer with an
ERROR response, and do nothing, while ``STATUS.CORE_RESET`` is 1. All other
registers always answer. Unmapped offsets (0x34 to 0xFFC) answer OKAY, read
0 and ignore writes. Writes to read-only registers are ignored with OKAY.
Field bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 16 10 8 16 42

   * - Offset
     - Name
     - Access
     - Side
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - fabric
     - 0x4C4D4801
     - [31:0] identification
   * - 0x04
     - CTRL
     - WO, reads 0
     - core
     -
     - [0] START, [1] POWER_UP, [2] POWER_DOWN
   * - 0x08
     - HIDDEN
     - RW
     - fabric
     - 0x00001000
     - [12:0] hidden size H
   * - 0x0C
     - ROWS
     - RW
     - fabric
     - 0x00000400
     - [10:0] rows per lane
   * - 0x10
     - ENGINE
     - RW
     - fabric
     - 0x00000000
     - [3:0] engine index
   * - 0x14
     - PWR_IDLE
     - RW
     - core
     - 0x00000000
     - [15:0] idle time before automatic power-down, in units of 256 core
       cycles, 0 for never
   * - 0x18
     - PWR_OFF_MIN
     - RW
     - core
     - 0x00000040
     - [15:0] minimum off time in core cycles
   * - 0x1C
     - STATUS
     - RO
     - fabric
     - see below
     - [0] BUSY, [1] EMIT, [4:2] PHASE, [6:5] POWER, [7] CORE_RESET
   * - 0x20
     - ERROR
     - W1C
     - fabric
     - 0x00000000
     - [0] HS_TLAST, [1] POWER_LOSS, [2] CONFIG, [3] BUSY, [4] COMMAND,
       [5] NONFINITE
   * - 0x24
     - IRQ_ENABLE
     - RW
     - fabric
     - 0x00000000
     - [0] DONE, [1] ERROR
   * - 0x28
     - IRQ_STATUS
     - see below
     - fabric
     - 0x00000000
     - [0] DONE, [1] ERROR
   * - 0x2C
     - STEP_COUNT
     - RO
     - core
     - 0x00000000
     - [31:0] steps completed with results since the last core reset
   * - 0x30
     - CYCLE_COUNT
     - RO
     - core
     - 0x00000000
     - [31:0] core cycles of the last step completed with results

HIDDEN, ROWS and ENGINE hold any value written, and are checked only when
START is written. PWR_IDLE and PWR_OFF_MIN are kept on the fabric side,
which reads them back, and are sent to the core as commands when written and
again whenever either domain leaves reset. STEP_COUNT and CYCLE_COUNT read
the core's values as last reported, at most 16 fabric cycles old, and both
wrap at 2^32. CYCLE_COUNT counts from the cycle the step's start reaches the
core sequencer to the cycle of its last result beat, so it includes any wait
for power and for the previous step's results.

Status
~~~~~~

STATUS is sampled from the core through the crossing and is at most 16
fabric cycles old, except BUSY, which the fabric side sets itself.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Field
     - Meaning
   * - BUSY
     - 1 from the completion of an accepted START write until the core
       reports that the step's merge has ended or that the step has ended
       with an error. BUSY also reads 1 while PHASE is not 0.
   * - EMIT
     - 1 while the result unit holds results that are not yet all sent
   * - PHASE
     - 0 idle, 1 power wait, 2 load, 3 compute (until every lane has
       finished its rows), 4 merge (to the end of the merge), 5 discard
   * - POWER
     - 0 off, 1 powering up, 2 on, 3 powering down
   * - CORE_RESET
     - 1 while the core domain is in reset, as seen by the fabric side

CORE_RESET rises within 8 fabric cycles of ``core_rst_n`` falling, and
falls once the core logic has left reset. While it is 1 the other STATUS
fields read 0. After a fabric reset every STATUS field reads 0 until the
first report from the core, at most 16 fabric cycles after the fabric logic
has left reset.

Errors and interrupts
~~~~~~~~~~~~~~~~~~~~~

Writing 1 to an ERROR bit clears it. An error that sets a bit in the same
cycle as a write that clears it leaves the bit set.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bit
     - Set when
   * - HS_TLAST
     - a step's ``hs_tlast`` was misplaced (the step is aborted)
   * - POWER_LOSS
     - ``pwr_lane_good`` fell while the lanes were on, with or without a
       step
   * - CONFIG
     - START was written with an illegal HIDDEN or ROWS
   * - BUSY
     - START was written while STATUS.BUSY was 1, or reached a core that was
       still running a step
   * - COMMAND
     - CTRL was written with more than one of bits 2:0 set
   * - NONFINITE
     - a step met a non-finite logit (the step still completes), set when
       the step's compute ends and no later than its IRQ_STATUS.DONE. A step
       aborted before then does not set it.

IRQ_STATUS.DONE is set when a step's last result beat has been sent and is
cleared by writing 1 to it, and a new DONE in the same cycle as the write
leaves it set. IRQ_STATUS.ERROR reads 1 while any ERROR bit is 1 and
clears when the ERROR bits are cleared, so writes to it are ignored.
``irq`` is a fabric register holding the OR of the two IRQ_STATUS bits,
each ANDed with its IRQ_ENABLE bit, so it follows them one fabric cycle
later.

Commands
~~~~~~~~

A CTRL write with exactly one of bits 2:0 set is a command. One with none
set does nothing, and one with more than one set is ignored and sets
ERROR.COMMAND. Bits 31:3 are ignored.

START is checked on the fabric side when the write completes. It is
rejected with ERROR.CONFIG if H is below 256, above 4,096 or not a multiple
of 32, or if rows is 0 or above 1,024. It is rejected with ERROR.BUSY if
STATUS.BUSY is 1. A START with both faults sets both bits. An accepted START
sets BUSY and carries the values of HIDDEN, ROWS and ENGINE at that moment
across the crossing with the command, so later register writes and a fabric
reset have no effect on that step. A START while only EMIT is 1 is accepted.

POWER_UP and POWER_DOWN request the lanes' power state. Commands reach the
core in the order they were written.

Steps at the ports
------------------

A step runs through the phases idle, power wait (only while the lanes are not
on), load, compute and merge, and then emits its results while the next step
may already run.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Phase
     - What the ports show
   * - power wait
     - The lanes power up. The hidden-state packet is already open but
       ``hs_tready`` stays low.
   * - load
     - ``hs_tready`` takes the packet's 4 x H / 32 beats. Compute begins
       once the last chain word has passed the last lane.
   * - compute
     - ``w_ready`` takes exactly rows x H / 8 beats.
   * - merge
     - No stream handshakes for this step. The merge starts when every lane
       has finished its rows and the result unit has sent the previous
       step's last beat, and ends when the result unit holds the merged
       frame.
   * - emit
     - The 36 result beats, then IRQ_STATUS.DONE, STEP_COUNT and
       CYCLE_COUNT. From the end of the merge the step completes and sends
       all 36 beats whatever happens to the lanes' power.

A step ends with an error if, before its merge has ended, its ``hs_tlast``
is misplaced or ``pwr_lane_good`` falls while the lanes are on. A misplaced ``hs_tlast`` is one on
a beat other than the packet's last expected beat, or a missing one on that
beat. The step is aborted and its remaining beats are discarded, so the next
step starts on its own first beat:

* Its hidden-state packet, if still open, is accepted at the load's rate and
  discarded up to and including its first beat with ``hs_tlast``. An early
  ``hs_tlast`` has already closed it, and a missing one leaves it open.
* Weight beats are accepted every cycle and discarded until the step has
  taken rows x H / 8 of them in all, counting those taken before the error.

The ERROR bit is set when the error is found. PHASE reads 5 during the
discard, and when both are done BUSY clears and the step sends no result. A
discard waits as long as the partner takes to send the beats.

Power at the ports
------------------

The lanes' rail is controlled through a four-phase handshake with the
regulator: ``pwr_lane_req`` rises, ``pwr_lane_good`` rises, ``pwr_lane_req``
falls, ``pwr_lane_good`` falls. ``pwr_lane_req`` never rises again before the
lanes count as off, which is when the synchronized ``pwr_lane_good`` has
been low for PWR_OFF_MIN core cycles after the request fell.

The lanes power up on POWER_UP, or when a step starts while they are not on.
They power down on POWER_DOWN, or automatically once they have been on for
PWR_IDLE x 256 consecutive core cycles with no step pending, running or
emitting (the request falls within 64 core cycles after that count is
reached). A PWR_IDLE write takes effect when it reaches the core. The
outcome of lowering it below the idle time already counted is not
specified, so tests write it while the lanes are off or a step runs. A
PWR_OFF_MIN write takes effect when it reaches the core, also on an off time
already being counted.

If ``pwr_lane_good`` falls while the lanes are on, the lanes' outputs are
clamped within four core cycles of the pin, ERROR.POWER_LOSS is set, a step
that has not ended its merge is aborted as above, and the sequencer goes on
as in a power-down. If it falls while the lanes are powering up, the clamps
are still closed, so no error is set. The sequencer powers down, and a step
that waits for power keeps waiting and powers the lanes up again.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - HIDDEN, ROWS or ENGINE written while a step is pending or running
     - The register takes the new value at once. The step uses the values
       its START carried, and the next START uses the new ones.
   * - START while BUSY is 1 (pending, power wait, load, compute, merge,
       discard)
     - Ignored, ERROR.BUSY, and ERROR.CONFIG as well if HIDDEN or ROWS is
       illegal. The running step is unaffected.
   * - START while only EMIT is 1
     - Accepted. The new step loads and computes while the results are
       sent, and its merge waits until the previous step's last result beat
       has been sent.
   * - START in the first cycles after a fabric reset while a step runs
     - Ignored, ERROR.BUSY, because the core itself rejects a START that
       arrives before its current step has ended its merge, even while
       STATUS does not yet show that step.
   * - START while the lanes are off
     - BUSY, PHASE 1. The lanes power up and the step then runs normally.
   * - START while the lanes are powering down
     - The power-down completes, including the minimum off time, then the
       lanes power up and the step runs.
   * - START while the lanes are powering up
     - The step waits for the lanes to be on and then runs.
   * - POWER_DOWN, or the idle limit, while a step is pending or running,
       including power wait, discard and emit
     - Held until every pending step has finished (its last result beat is
       sent or its discard is done), then the lanes power down. A START
       accepted in the meantime keeps it held.
   * - POWER_UP after a POWER_DOWN that is being held
     - The later command wins, and the lanes stay on.
   * - POWER_UP while on or powering up, POWER_DOWN while off, or while
       powering down with neither a POWER_UP nor a step waiting
     - Nothing.
   * - POWER_UP while powering down
     - The power-down completes, including the minimum off time, then the
       lanes power up.
   * - POWER_DOWN while powering down with a POWER_UP waiting
     - The POWER_UP is cancelled and the lanes stay off.
   * - POWER_DOWN while powering down with a step waiting for power
     - Held until the step has finished, then the lanes power down.
   * - POWER_DOWN while powering up with no step pending
     - The power-up stops where it stands and the lanes power down with
       their clamps closed, with the full off condition. A request that is
       still waiting for ``pwr_lane_good`` first waits for it to rise, so
       that the regulator sees a whole handshake.
   * - A write to CTRL, PWR_IDLE or PWR_OFF_MIN while the previous such
       write is still crossing to the core
     - Wait states until the previous one has crossed. The same applies
       while the fabric side sends PWR_IDLE and PWR_OFF_MIN again after a
       reset.
   * - An access to CTRL, PWR_IDLE, PWR_OFF_MIN, STEP_COUNT or CYCLE_COUNT
       while STATUS.CORE_RESET is 1, judged in its address phase
     - ERROR response, no effect. Other registers answer normally.
   * - A CTRL, PWR_IDLE or PWR_OFF_MIN write held by wait states when
       CORE_RESET rises
     - ERROR response, no effect.
   * - Any AHB transfer whose address phase is sampled at the first rising
       edge of ``fabric_clk`` after ``core_rst_n`` rises
     - To a core register, ERROR response, because CORE_RESET is still 1.
       To any other register, normal. A later transfer follows the
       CORE_RESET rule above.
   * - Any AHB transfer during a fabric reset or in the first cycle after
       ``fabric_rst_n`` rises
     - Captured, held with wait states until the fabric logic has left
       reset, then completed normally on the reset values.
   * - An AHB transfer in its data phase when ``fabric_rst_n`` falls
     - Its effect and response are not specified. The bus master must be
       reset with the fabric domain.
   * - A START written on the bus that has not reached the core when a
       fabric reset begins
     - The step either runs with its own configuration or is lost. It never
       runs with any other configuration.
   * - A stream beat offered in the first cycle after ``core_rst_n`` rises
     - Not accepted, because the ports are not ready. It waits for a step
       to open its stream.
   * - A core reset during a step or during emit
     - The step is lost with no ERROR bit and no DONE. ``res_tvalid`` falls
       even in the middle of a packet, so the stream partners must be reset
       or flushed with the core domain. The lanes are clamped and powered
       down.
   * - A fabric reset during a step
     - The step runs to its end and sends its results. DONE and error bits
       from it are set on the reset registers as they arrive.
   * - ``res_tready`` low while the next step runs
     - The result unit keeps the results, and the next step loads and
       computes. Its merge waits (PHASE 4, BUSY 1) until the previous
       step's last beat has been sent. No beat is lost or reordered.
   * - ``hs_tlast`` on a beat before the last expected one
     - ERROR.HS_TLAST. That beat closes the packet. Weight beats are
       discarded up to the step's count.
   * - No ``hs_tlast`` on the last expected beat
     - ERROR.HS_TLAST. The packet stays open and is discarded up to and
       including the next beat with ``hs_tlast``. Weight beats are
       discarded up to the step's count.
   * - ``pwr_lane_good`` falls in load, compute or merge
     - ERROR.POWER_LOSS, the step is aborted with its discard, no results.
       The lanes power down.
   * - ``pwr_lane_good`` falls in power wait, before the lanes are on
     - No error. The lanes power down and then up again, and the step
       runs.
   * - ``pwr_lane_good`` falls during emit, after the merge has ended
     - ERROR.POWER_LOSS, but the step sends all 36 beats and completes with
       DONE. A step pending behind it is aborted.
   * - ``pwr_lane_good`` falls while the lanes are on and idle
     - ERROR.POWER_LOSS. The lanes power down.
   * - An error sets an ERROR bit, or a step sets DONE, in the cycle that
       software clears it
     - The bit stays set.
   * - ``scan_mode`` rises
     - ``pwr_lane_req`` is held high. The clamps are released only while
       ``pwr_lane_good`` is high. The clock gates are transparent, the reset
       synchronizers are bypassed and the lanes' reset is released. The
       functional state is not kept.
   * - ``scan_mode`` falls
     - The engine must be in reset, as the scan procedure of the
       integration notes requires. It then starts with the lanes clamped and
       powering down.

Lane ports
----------

All of the lane's ports are registered next to their pins. Inputs are
captured on entry and outputs are driven from flops. The west and east pins
are the two chains, the north pins carry everything else.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 8 59

   * - Port
     - Dir
     - Width
     - Side
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - Gated core clock
   * - ``rst_n``
     - in
     - 1
     - north
     - Synchronous reset, active low
   * - ``hs_in_valid``
     - in
     - 1
     - west
     - Chain word in
   * - ``hs_in_head``
     - in
     - 2
     - west
     - Head of the word
   * - ``hs_in_addr``
     - in
     - 8
     - west
     - Word address in that head's memory
   * - ``hs_in_data``
     - in
     - 128
     - west
     - 16 E4M3 elements
   * - ``hs_out_valid``, ``hs_out_head``, ``hs_out_addr``, ``hs_out_data``
     - out
     - 1, 2, 8, 128
     - east
     - The same chain word, 2 cycles later
   * - ``mg_in_valid``
     - in
     - 1
     - west
     - Merge word in
   * - ``mg_in_first``
     - in
     - 1
     - west
     - Word 0 of a frame
   * - ``mg_in_data``
     - in
     - 46
     - west
     - Merge word
   * - ``mg_out_valid``, ``mg_out_first``, ``mg_out_data``
     - out
     - 1, 1, 46
     - east
     - Merged word, 4 cycles after the input word of the same slot
   * - ``wt_valid``
     - in
     - 1
     - north
     - A weight slice this cycle
   * - ``wt_data``
     - in
     - 64
     - north
     - Eight E4M3 weights, element i at bits 8i+7:8i
   * - ``wt_scale``
     - in
     - 8
     - north
     - The lane's E8M0 scale of the block that this slice closes
   * - ``wt_scale_valid``
     - in
     - 1
     - north
     - High with the last slice (slice 3) of every block
   * - ``ctl_start``
     - in
     - 1
     - north
     - One-cycle pulse that starts a step
   * - ``ctl_hidden``
     - in
     - 13
     - north
     - H (256 to 4,096, a multiple of 32)
   * - ``ctl_rows``
     - in
     - 11
     - north
     - Rows of this lane (1 to 1,024)
   * - ``ctl_lane``
     - in
     - 3
     - north
     - Lane index, tied at the top
   * - ``sts_final``
     - out
     - 1
     - north
     - Every row of the step has passed the accumulators, the log-sum-exp
       and the candidate unit
   * - ``sts_nonfinite``
     - out
     - 1
     - north
     - A non-finite logit was seen in this step
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - north
     - Test controls
   * - ``scan_in``
     - in
     - 4
     - north
     - Chain inputs
   * - ``scan_out``
     - out
     - 4
     - north
     - Chain outputs, tied low in the RTL until the chains are stitched

A step on one lane runs as follows.

1. ``ctl_start`` is high for one cycle, with ``ctl_hidden`` and ``ctl_rows``
   valid in that cycle. They stay unchanged until the step's merge has
   ended. The pulse clears the candidate lists, the log-sum-exp state, the
   counters, ``sts_final`` and ``sts_nonfinite``.
2. From the next cycle, chain words arrive, at most one a cycle. Word 2k of a
   head holds bits 127:0 of that head's hidden-state beat k, and word 2k + 1
   holds bits 255:128. The lane writes every word into the addressed head's
   memory and passes it east unchanged, leaving exactly 2 cycles after it
   entered (in at cycle t, out at t + 2).
3. The first weight slice comes no earlier than the cycle after the last
   chain word has left ``hs_out``. Exactly ``ctl_rows`` x ``ctl_hidden`` / 8
   slices follow, one a cycle at most with ``LANE_WEIGHTS`` = 8 and at most
   every other cycle with ``LANE_WEIGHTS`` = 4, in the order of the weight
   stream. Slice 4j + 3 of the step closes block j and comes with
   ``wt_scale_valid`` and that block's scale on ``wt_scale``.
4. ``sts_final`` rises once the last row has passed the lane's pipelines and
   stays high until the next ``ctl_start`` or reset. ``sts_nonfinite`` is
   sticky from the first non-finite logit until the next ``ctl_start``.
5. After ``sts_final``, the merge frame enters as 40 words on 40 consecutive
   cycles with ``mg_in_first`` on word 0. The output frame leaves in the
   same way, word i exactly 4 cycles after input word i.

After reset every output is 0. ``rst_n`` must be low for at least 16 cycles
with ``clk`` running.

Merge frame
~~~~~~~~~~~

A frame is 40 words of 46 bits, ten per head for heads 0 to 3 in order.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Word
     - Content
   * - 10h
     - running maximum m, FP32 in bits 31:0, bits 45:32 zero
   * - 10h + 1 to 10h + 8
     - candidates, best first
   * - 10h + 9
     - running sum s, FP32 in bits 31:0, bits 45:32 zero

A candidate word is {valid, engine row, logit}: bit 45 valid, bits 44:32
the engine row (lane x 1024 + row), bits 31:0 the FP32 logit. An empty
candidate is all zeros. An empty head has m = 0xFF800000 and s = 0. The top
injects into lane 0 a frame in which every head is empty and every
candidate is zero.

Test vectors
------------

The reference model writes each case into its own folder
``tests/cases/NAME/``. Every file holds hexadecimal numbers, one a line,
most significant digit first, with no prefix. A case is a sequence of steps
K = 0, 1, 2 and so on, run back to back in that order.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Content
   * - ``stepK.cfg``
     - Seven lines: H, rows, engine index, weight mode (0 file, 1
       generator), seed, hidden-state beats, weight beats.
   * - ``stepK.hs``
     - One hidden-state beat a line, 64 digits (``hs_tdata``). The
       testbench sends as many beats as the configuration gives, with
       ``hs_tlast`` on the last of them only.
   * - ``stepK.w``
     - In file mode, one weight beat a line, 132 digits: 4 of ``w_scale``
       then 128 of ``w_data``.
   * - ``stepK.res``
     - 36 lines of 16 digits, the expected ``res_tdata`` in order. It is
       absent for a step that ends with an error.

A configured hidden-state beat count other than 4 x H / 32 makes that step's
``hs_tlast`` misplaced. The weight beat count is normally rows x H / 8.

In generator mode the weight beats come from xorshift32 with the seed as
its first state. Each output is the new state after the three updates
``state ^= state << 13``, ``state ^= state >> 17``, ``state ^= state << 5``
on 32 bits. Each beat takes 17 outputs: output i of the first 16 gives
``w_data[32i+31:32i]`` with every byte ANDed with 0xBF (so no weight is NaN
and none exceeds 1.875 in magnitude), and the 17th output o gives
``w_scale`` = (o & 0x0F0F) + 0x7878.

A lane case lives in ``tests/cases/lane_NAME/``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Content
   * - ``lane.cfg``
     - Three lines: H, rows, lane index.
   * - ``lane.chain``
     - One chain word a line, 35 digits with no separator: head (1), address
       (2), data (32).
   * - ``lane.w``
     - One slice a line, 18 digits: scale (2) then slice (16). Only the
       scale of lines 4j + 3 is used, driven with ``wt_scale_valid``.
   * - ``lane.mg_in``
     - 40 lines of 12 digits, the input frame.
   * - ``lane.mg_out``
     - 40 lines of 12 digits, the expected output frame.

Testbench figures
-----------------

The testbenches print measured figures as lines of the form
``FIGURE name value`` for the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Figure
     - Measured as
   * - ``hs_latency_cycles``
     - Cycles from a chain word on the lane's west pins to the same word on
       its east pins, with no contention
   * - ``merge_latency_cycles``
     - Cycles from input word i of a frame to output word i, the largest
       over the frame
   * - ``weight_rate_pct``
     - Weights accepted per cycle (64 a beat) over the compute phase of a
       sustained step with ``w_valid`` high every cycle, as a percentage of
       8 x ``LANE_WEIGHTS``
