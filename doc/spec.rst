Oskaloosa-LMH engine specification
==================================

The engine computes the vocabulary head of a multi-token-prediction decoder
for one HBM3E channel of an LLM serving accelerator. The accelerator has 16
engines, one per channel, and each owns 8,192 rows of the 131,072-token
vocabulary (engine index 0 to 15, set by a register). In every decode step
an engine takes four hidden states, one per prediction depth (we call them
heads 0 to 3), streams its weight rows from the channel, and returns for
every head its eight best tokens with their log-probabilities and its
log-sum-exp (LSE), so that the accelerator can combine the 16 engines.

The rows are split over eight identical lanes of 1,024 rows. Lane L owns
engine rows L x 1024 to L x 1024 + 1023, and the token number of a row is
engine index x 8192 + engine row. A step has four phases:

1. Load. The hidden states arrive on a 256-bit stream and travel west to
   east down the chain of lanes, and every lane writes all four into its own
   SRAMs.
2. Compute. Each 512-bit weight beat carries eight weights for every lane.
   Each lane forms the block-scaled dot product of its current row with all
   four hidden states, accumulates it in FP32, updates an online log-sum-exp
   per head and keeps the best eight candidates per head.
3. Merge. Candidates and log-sum-exp partials pass west to east through the
   lanes, and each lane folds its own lists into what it receives.
4. Emit. The top turns lane 7's output into log-probabilities and sends
   them on a 64-bit stream.

The design runs at 1.2 GHz (833 ps), which is the HBM3E pin rate of
9.6 Gb/s divided by eight, in ASAP7, signed off at SS, 0.63 V and 100 C.
The always-on top ``lmh_top`` drives eight copies of the hardened lane
``lmh_lane`` on an externally switched rail. The ports, stream formats and
registers are specified in the engine interface document, which also gives
the outcome of every case in which requests meet.

Number formats
--------------

Hidden states and weights are FP8 E4M3 (S.EEEE.MMM, bias 7, no infinity).
S.1111.111 is NaN and the largest magnitude is 448. Values with E = 0 are
subnormal, M x 2^-9. Weights are block scaled as in the MXFP8 format of the
OCP Microscaling Formats (MX) specification: each block of 32 consecutive
elements of a row shares one E8M0 scale s, worth 2^(s - 127), and s = 0xFF
is NaN. H runs from 256 to 4,096 in steps of 32.

Every FP32 result in the engine follows one rule. The exact value is rounded
to nearest, ties to even, on an unbounded exponent. A result whose magnitude
is then below 2^-126 becomes +0, and one at or above 2^128 becomes infinity
of its sign. No input is ever subnormal, because none can arise, and no
operation produces -0, because an exact zero result is +0. With no -0 in
the engine, FP32 values compare by real value, and finite bit patterns order
as sign-magnitude numbers.

Arithmetic
----------

Row dot product
~~~~~~~~~~~~~~~

Weight element k of a row (k = 0 to H - 1) meets element k of each head's
hidden state. The order of operations below is exact, and the model and the
RTL agree bit for bit.

1. Product. For each E4M3 operand, the significand is m = 8 + M when E >= 1
   and m = M when E = 0, and the exponent is e' = max(E, 1). The product is
   p = (-1)^(s_w xor s_h) x m_w x m_h x 2^(e'_w + e'_h - 2), an exact
   integer in units of 2^-18 with \|p\| < 2^36.
2. Block sum. Block j holds elements 32j to 32j + 31. Its sum S_j of 32
   products is exact, \|S_j\| < 2^41, so it fits a 42-bit signed word.
3. Block result. b_j = FP32(S_j x 2^-18 x 2^(scale_j - 127)), rounded once
   by the rule above. S_j = 0 gives +0.
4. Accumulation. acc starts at +0, and for j = 0 to H / 32 - 1,
   acc = FP32(acc + b_j). The row's logit for a head is acc after the last
   block.

A block is non-finite if any of its weight or hidden elements is NaN, if its
scale is 0xFF, or if b_j overflows to infinity. A non-finite block, or an
accumulation that overflows to infinity, makes the row's logit for that head
non-finite, and the row stays non-finite for that head to its end. A
non-finite logit takes no part in the candidate lists or the log-sum-exp.
The lane raises ``sts_nonfinite`` for the step and the top sets
ERROR.NONFINITE, but the step still completes and sends its results.

For example, at H = 256 a row has eight blocks. If the sixth block of lane 3
holds one NaN weight, that row's four logits are all non-finite, since the
weight meets every head, and the row is simply absent from lane 3's lists.

Online log-sum-exp
~~~~~~~~~~~~~~~~~~

Each lane keeps, per head, a running maximum m, a running sum s and an empty
flag that ``ctl_start`` sets. For each finite row logit x, in row order:

* Empty: m = x, s = 1.0, and the flag clears.
* x > m: d = FP32(m - x), e = exp(d), s = fma(s, e, 1.0), m = x.
* x <= m: d = FP32(x - m), e = exp(d), s = fma(1.0, e, s), m unchanged.

An FP32 subtraction that overflows gives negative infinity, and exp then
gives +0. One of the two exponentials of the textbook update is always
exp(0) = 1, so each row costs one exponential per head.

The lane shares one exp unit among its four heads and its merge, in the way
the Decode engine Verilog reference shares its function units (constants
section, FUNCTION_UNITS). The unit is pipelined and takes one argument a
cycle. A row costs four arguments and the shortest row period is 32 cycles
(H = 256 at ``LANE_WEIGHTS`` = 8), so the unit is never the bottleneck.
The multiply-add fma(a, b, c) = FP32(a x b + c) is rounded once, for a, b and
c that are positive normal or +0. The lane has one, shared by the
log-sum-exp and the merge.

exp unit
~~~~~~~~

The argument d is FP32 with d <= 0, or negative infinity.

1. d = +0 gives 1.0 (0x3F800000). d = negative infinity, or \|d\| >= 128
   (biased exponent 134 or more), gives +0.
2. a = floor(\|d\| x 2^20), unsigned and below 2^27.
3. u = floor(a x 24204406 / 2^24), where 24204406 = round(log2(e) x 2^24).
4. n = ceil(u / 2^20) and f = n x 2^20 - u, so 0 <= f < 2^20. The result's
   exponent is e = -n.
5. With the table T[k] = round(2^(k/128) x 2^23) for k = 0 to 128 (T[0] =
   2^23, T[128] = 2^24), i = f >> 13 and r = f & 0x1FFF, the significand is
   mant = T[i] + (((T[i+1] - T[i]) x r) >> 13), with 2^23 <= mant < 2^24.
6. If e < -126 the result is +0. Otherwise it is positive with biased
   exponent e + 127 and fraction mant[22:0].

The relative error is below 1e-5 against exp in double precision for every
result of 2^-126 and above.

ln unit
~~~~~~~

The top has one ln unit, used four times a step. Its argument s is a positive
normal FP32 number, s = 2^E x (1 + M / 2^23).

1. L[k] = round(log2(1 + k/128) x 2^24) for k = 0 to 128 (L[0] = 0,
   L[128] = 2^24).
2. i = M >> 16, r = M & 0xFFFF, and
   frac = L[i] + (((L[i+1] - L[i]) x r) >> 16).
3. t = E x 2^24 + frac (signed), and p = t x 11629080, where
   11629080 = round(ln 2 x 2^24).
4. ln(s) = FP32(p x 2^-48), rounded once, and p = 0 gives +0.

The absolute error is below 1e-5. Since s counts at most 8,192 rows, E never
exceeds 13.

Candidate lists
~~~~~~~~~~~~~~~

A candidate is a valid bit, its engine row and its FP32 logit. A ranks
before B if A is valid and B is not, or if both are valid and A's logit is
greater, or if the logits are equal and A's row is lower. A lower token
number therefore wins a tie. Each lane keeps, per head, the best eight of
its finite rows in this order, and the engine's list is the best eight of
all its finite rows.

The list lives in the 32x46 SRAM at word head x 8 + slot. Each head's order
is kept in a rank table in flops (eight 3-bit slot numbers) along with the
current eighth-best logit. A new candidate that beats the eighth-best is
placed by a binary search over the table and written into the eighth-best's
slot, which takes at most 8 cycles. Four heads then fit the shortest row
period of 32 cycles, so the weight stream never stalls. The valid bits are
flops cleared by ``ctl_start``, because a write of the SRAM cannot clear a
list that was lost with the lanes' power.

Merge
~~~~~

The merge frame is 40 words, ten per head: m, the eight candidates best
first, and s (its layout is in the interface document). Once every lane
shows ``sts_final``, the sequencer injects into lane 0 a frame in which every
head is empty (m = negative infinity, no valid candidate, s = +0), so every
lane does the same work.

For each head, with the incoming values (m_i, s_i) and the lane's own
(m_o, s_o):

* Both empty: m is negative infinity and s = +0. Only the incoming head
  empty: the lane's own values. Only the lane's own empty: the incoming
  values.
* m_i > m_o: d = FP32(m_o - m_i), e = exp(d), s = fma(s_o, e, s_i), m = m_i.
* Otherwise: d = FP32(m_i - m_o), e = exp(d), s = fma(s_i, e, s_o), m = m_o.

Output candidate j of a head is the j-th best of the incoming eight and the
lane's own eight together. The lane compares the head of its incoming
candidates with the best remaining entry of its own list, read in rank
order, and sends the better one east, eight times per head. The compare and
select is done in one cycle. The incoming candidates wait in an eight-entry
buffer, because the lane upstream does not stall. The m word starts its
exponential on the exp unit, which has nine cycles before the s word is
due. Latency is counted by slot: output word i leaves exactly 4 cycles
after input word i entered, so a frame stays 40 consecutive words.

Results
~~~~~~~

For each head, LSE is negative infinity (0xFF800000) if m is negative
infinity, and FP32(m + ln(s)) otherwise. Each valid candidate's
log-probability is FP32(logit - LSE). For example, a head whose best logit
is 3.0 with s = 1.0 has LSE = 3.0, and that candidate's log-probability is
+0. The result beats are listed in the interface document.

Lane
----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Hidden-state chain
     - Registers each chain word at the west edge, writes it into the
       addressed head's SRAM and forwards it to the east edge, exactly 2
       cycles from west pins to east pins.
   * - Hidden-state memory
     - Four 256x128 SRAMs, one per head. A word holds 16 elements, so a
       4,096-element state fills the 256 words.
   * - Weight input
     - Registers the 64-bit slice and the lane's 8-bit scale from the north
       edge.
   * - Dot-product array
     - Reads the four SRAMs every 16 / W cycles, forms W x 4 products a
       cycle, sums each head's products exactly, closes each block and
       applies its scale. Each block's scale travels down the pipeline with
       the block's last slice.
   * - Accumulators
     - One FP32 accumulator per head. The loop closes once per block, every
       32 / W cycles (4 at W = 8), so the adder completes in that many
       stages and needs no multicycle exception.
   * - Log-sum-exp
     - The online update per head on the shared exp unit and the shared
       multiply-add.
   * - Candidate unit
     - Best eight per head in the 32x46 SRAM with the rank tables in flops.
   * - Merge
     - Folds the incoming frame with the lane's own lists.
   * - Lane control
     - Row and slice counters, phase and status. ``sts_final`` rises once
       the last row has passed the accumulators, the log-sum-exp and the
       candidate unit, so the lists are final.

W is ``LANE_WEIGHTS`` in the package, 8 as planned or 4, the two values that
divide both the 8-weight slice and the 32-element block. At W = 4 the lane
takes a slice every other cycle.

The SRAMs are single ported. Their read data is valid only in the cycle
after a read with the chip enable high and unknown otherwise, so the lane
uses read data only in that cycle.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - Hidden-state loader
     - Accepts the step's packet in the load phase, splits each beat into
       two 128-bit chain words with head and word address, and feeds lane 0
       one word a cycle.
   * - Weight spine
     - Registers the whole beat at the pins, which are grouped at the north
       center because the source's data registers must see ``w_ready`` in
       the same cycle. One more register stage carries each slice along the
       band to its lane, with the same latency for every lane. The spine
       holds the block's eight scales as they arrive on the sideband and
       hands all eight to the lanes with the block's last beat, so a block
       is never closed with the next block's scale.
   * - Step sequencer
     - Runs the phases, counts beats so that no lane ever stalls a stream,
       checks ``hs_tlast`` against the count, drives ``w_ready`` alone, and
       handles errors.
   * - Result unit
     - Receives lane 7's frame through the clamps, computes the LSE and the
       log-probabilities, and sends 36 beats. It holds a whole step's
       results, so the merge never waits for ``res_tready``.
   * - Registers
     - AHB-Lite slave on the fabric clock.
   * - Crossings
     - Commands go to the core clock by a request and acknowledge
       handshake, and status comes back the same way.
   * - Power sequencer
     - In the core domain. Owns the regulator request, the clamp enable,
       the lanes' synchronous reset and the lanes' clock gate.
   * - Clamps
     - AND gates in the top's always-on rows on every lane output that
       reaches the top (lane 7's merge output and every lane's status and
       scan outputs), holding each at 0.

Step sequence
-------------

A step goes from idle through power wait (only when the lanes are not on),
load, compute and merge back to idle, and the result unit then sends its
results while the next step may already load and compute.

The START command carries the whole step configuration (H, rows per lane,
engine index) across the crossing with it, and the core captures it when the
command arrives. A step that waits for power therefore runs with its own
configuration, and register writes or a fabric reset after the START do not
reach it. Once the lanes are on, the sequencer pulses ``ctl_start`` to all
lanes before the first chain word. The load ends when the packet's
4 x H / 32 beats, the last with ``hs_tlast``, have been accepted and the
last chain word has passed lane 7's chain register. Compute accepts exactly
rows x H / 8 weight beats. The sequencer then waits for every lane's
``sts_final`` and for the result unit to have sent the previous step's last
beat, and injects the empty frame into lane 0. The merge ends when the
result unit holds lane 7's 40 words. From then on the step completes and
sends its 36 beats even if the lanes lose power, so a power loss during emit
never truncates the result packet.

Until its merge has ended, a step ends with an error when its ``hs_tlast``
is misplaced or when ``pwr_lane_good`` falls while the lanes are on. The
sequencer then keeps the
streams ready and discards the rest of the failed step's own beats, and
nothing more. The step's hidden-state packet is open from the step's start
until its first accepted beat with ``hs_tlast``, early or not, and only an
open packet is discarded. Weight beats are counted separately, up to the
step's rows x H / 8 in all. The next step then starts on its own first beat.
The result unit clears its frame state on an error and the step sends no
results. A discard lasts as long as the partners take to send the beats,
and a core reset ends it if they never do.

A power-down, commanded or automatic, is held while any step is pending or
running, its emit or its error discard included, and is carried out when
the last of them has finished.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Period
     - Domain
   * - ``core_clk``
     - 833 ps
     - Streams, spine, sequencer, result unit, and the lanes through one
       always-on clock gate
   * - ``fabric_clk``
     - 2.0 ns
     - AHB-Lite, registers, the fabric side of the crossings and the
       regulator request

The two clocks are asynchronous. Setup uncertainty is 25 ps and hold
uncertainty 8 ps on every clock. At the top the gated lane clock is
balanced against the top's own registers with the lanes' internal insertion
delay allowed for. The lane's clock port is ``clk``, and the lane's
constraints name its clock ``core_clk``.

``core_rst_n`` and ``fabric_rst_n`` are asynchronous inputs. Each is
synchronized in its own domain by two flops and used synchronously, because
the kit's scan flops have no asynchronous reset. Every flop has a
synchronous reset or none.

A core reset alone returns the streams, the sequencer, the result unit and
the lanes to idle. The clamps close, the lanes' reset is asserted, their
clock stops and the regulator request falls, so the lanes power down. A
running step and its results are lost, and the stream counts with them,
which is why the stream partners must be reset or flushed with the core
domain.

A fabric reset alone returns the registers and the bus interface to their
reset values and clears the interrupt. A running step, its results and the
lanes' power are unaffected, and ``pwr_lane_req`` keeps its value because
its fabric register has no reset.

No port accepts a transfer while the logic behind it is in reset, and each
port shows not ready from the release of its reset pin until its logic has
left reset. On the stream ports this follows from ready being low outside a
step. AHB-Lite wait states cannot protect the first transfer after a fabric
reset when ``ahb_hready`` comes from another slave, so the address phase is
captured by registers that have no reset and sample whenever ``ahb_hready``
is high, and ``ahb_hreadyout`` is held low for a captured transfer until the
fabric logic has left reset. While the core domain is in reset, accesses to
the core-side registers complete at once with an ERROR response.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``scan_mode`` = 0
     - 833 ps and 2.0 ns
   * - ``shift``
     - ``scan_en`` = 1, ``scan_mode`` = 1
     - both 10 ns
   * - ``lanes_off``
     - as ``func``, clamps enabled, lane clock gate off
     - 833 ps and 2.0 ns

The lane has ``func`` and ``shift`` only. ``lanes_off`` times the top alone
while the lanes are unpowered, with their outputs held by the clamps.

Power
-----

The top and the clamps run on ``VDD`` and all eight lanes on ``VDD_LANE``,
with a common ``VSS``. ``VDD_LANE`` is switched off-die by the package
regulator, which cuts it whenever decode is idle. The lanes' own supply pins
are ``VDD`` and ``VSS``, and the top joins their ``VDD`` to ``VDD_LANE``.

The power sequencer and the regulator use a four-phase handshake. To power
up, the sequencer raises ``pwr_lane_req``, waits for the synchronized
``pwr_lane_good``, enables the lane clock, holds the lanes' reset for 16
cycles, releases it, and then releases the clamps, at which point the lanes
are on. To power down, it closes the clamps, asserts the lanes' reset, stops
their clock and lowers the request. The lanes count as off only once the
synchronized ``pwr_lane_good`` has fallen and PWR_OFF_MIN core cycles have
passed, so the regulator never sees a request that rises before it has
finished a power-down. A start while the lanes are off or powering down
waits for them to be off and then powers them up. The lanes also power down
after PWR_IDLE x 256 idle core cycles.

If ``pwr_lane_good`` falls while the lanes are on, the clamps close within
four core cycles of the pin (the sequencer's two synchronizer flops, one
register in each lane's spine stage and the clamp register). The pin is
synchronized only there, so a pulse that closes a clamp is always seen by
the sequencer as a loss. A step that has not ended its merge ends with POWER_LOSS, and the
sequence continues as a power-down. A fall during power-up, while the
clamps are still closed, only turns the sequence into a power-down, after
which a waiting step powers the lanes up again. A power-up that is no longer
wanted when the synchronized ``pwr_lane_good`` rises lowers the request at
once, without starting the lane clock.

Neither reset can drop the rail with the clamps released. The clamp enable
resets to enabled and the lanes' reset to asserted, and ``pwr_lane_req`` is
a fabric-clock copy of the core sequencer's request register with no reset
of its own. An always-on OR gate after that copy holds ``pwr_lane_req`` high
while ``scan_mode`` is 1, so shift data never switches the rail.

The clamps are AND gates, so every clamped signal is 0 when closed. The
clamp control is the clamp-enable register in functional mode. In scan mode
it is the inverse of the ``pwr_lane_good`` pin, so entering and leaving scan
mode never opens the clamps on unpowered lanes. The lane clock gate takes
its enable from the power sequencer and its test enable from ``scan_mode``.

SRAM contents are lost while the lanes are off. Every step loads its hidden
states and clears its candidate lists at its start, so no step needs
anything that a power cycle removes.

Scan
----

Every flop has a synchronous reset or none, so every flop has a scan twin
(the kit's SDFH, which inverts). Scan flops are swapped in after the
floorplan, and the chains are stitched by location after a first global
placement. No chain crosses a clock or power domain. Each lane has four
chains of its own, the top has four core-clock chains and one fabric-clock
chain, and every chain has its own top-level ports, 37 in all. Shift runs at
100 MHz on both clocks.

``scan_mode`` makes the clock gates transparent, bypasses the reset
synchronizers (each domain's reset then comes straight from its pin),
releases the lanes' reset and holds ``pwr_lane_req`` high. It releases the
clamps only while ``pwr_lane_good`` is high. The scan ports are declared in
the RTL with the outputs tied low until the chains are stitched, so that the
lane's LEF and RTL agree. The test procedure is in the integration notes.

Structure
---------

The package ``lmh_pkg`` holds ``LANE_WEIGHTS`` (8, or 4), ``LANES`` (8),
``HEADS`` (4), ``MAX_HIDDEN`` (4096), ``MAX_ROWS`` (1024), the register
offsets and the beat field positions. The top instantiates the lanes
explicitly as ``u_lane0`` to ``u_lane7``, with no generate loop, so that
every instance has a fixed name for the floorplan and the UPF.

Every SRAM, clock gate, synchronizer and clamp sits behind a wrapper.

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - Wrapper
     - Ports
     - Contents
   * - ``lmh_sram_256x128``
     - ``clk, ce, we, addr, wdata, rdata``
     - The kit macro ``fakeram_256x128`` (pins ``clk, ce_in, we_in,
       addr_in, wd_in, rd_out``), one port and no write mask
   * - ``lmh_sram_32x46``
     - ``clk, ce, we, addr, wdata, rdata``
     - The kit macro ``fakeram_32x46``, the same pins
   * - ``lmh_clock_gate``
     - ``clk, enable, test_enable, gclk``
     - ICGx1_ASAP7_75t_R (pins ENA, SE, CLK, GCLK)
   * - ``lmh_sync``
     - ``clk, d, q``
     - Two-flop synchronizer for one bit, plain RTL with no parameters
   * - ``lmh_reset_sync``
     - ``clk, rst_n_pin, scan_mode, rst_n``
     - Two flops sampling the pin, rst_n = scan_mode ? rst_n_pin : second
       flop
   * - ``lmh_clamp``
     - ``d, clamp, q`` (width parameter)
     - q = d & ~clamp, from instantiated AND2x2_ASAP7_75t_R and
       INVx1_ASAP7_75t_R cells

The kit's simulation models of the SRAMs OR each write into the old word,
so after a power cycle a written word reads back unknown, and one step's
hidden states leak into the next. The project keeps its own models of both
macros (``tb/models/fakeram_256x128.sv`` and ``tb/models/fakeram_32x46.sv``)
with the kit's module and pin names, plain writes (``mem[a] <= wd``), and a
read that gives ``mem[a]`` when ``ce_in`` is high and unknown when it is
low. Both sign-off configurations name them as the macro models, and every
simulation of the project's own uses them.

Floorplan
---------

Lane
~~~~

The lane is a rectangle twice as wide as tall, about 185 x 92 um as planned
(see Budgets) and 192.83 x 97.74 um as frozen at RTL freeze. The four 256x128 SRAMs (16.72 x 84 um, pins on one long edge on
M4, obstructions on M1 to M4) stand as full-height columns in two facing
pairs: heads 0 and 1 west of center, heads 2 and 3 east of center. Each
pair's pin edges face the products and adder trees of its two heads between
them. Only R0 (pins west) and MY (pins east) are used, so the M4 pins stay
on a vertical edge.

The accumulators, the log-sum-exp, the exp unit and the control sit at the
center, and the 32x46 SRAM (6.08 x 11.2 um) and the merge toward the east
edge. The chain registers stand along the west and east edges. Each east pin
is at the same height as its west twin, so neighbouring lanes connect
straight across the channel. M5 runs north to south, so the chains cross the
SRAM columns on M6, where about 1,100 tracks are free against about 400
nets at the busiest column. The weight slice, scale, control, status, clock
and scan pins are in the middle of the north edge. Signals use M1 to M6,
and the power grid ends in M7 straps that the LEF shows as pins.

Top
~~~

The eight lanes stand in one row, lane 0 at the west, with channels of
10 um (12 um at most) that hold only the lane-to-lane wires. A band of the
top's own rows runs along the north edge. The loader is at its west end and
the result unit at its east end, with the weight port registers, the
registers, the crossings and the sequencer in the middle, and each lane's
second slice stage directly above its lane. Narrow always-on columns west of
lane 0 and east of lane 7 carry the chain feed and the result clamps.

The whole weight port (``w_data``, ``w_scale``, ``w_valid``, ``w_ready``)
sits at the center of the north edge. Its 530 pins take 51 um at two M5
tracks of 48 nm a pin, and about 70 um is reserved for them. AHB-Lite, the
regulator pins, clocks, resets and scan are also on the north edge center,
``hs_*`` is on the west edge and ``res_*`` on the east edge. Signals use M1
to M7, and power M8 and M9. The die was planned at about 1,590 x 145 um:
eight lanes of 185 um and seven channels of 10 um make 1,550 um, plus the
two always-on columns and the core margins, and the band adds about 50 um
above the 92 um lanes. With the frozen lane it is 1,654.83 x 149.85 um.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

Bumps sit on M9 at a 50 um pitch, in columns from 20 um inside the core's
west edge. ``VDD_LANE`` and ``VSS`` alternate over the lanes, in two rows
50 um apart, and ``VDD`` and ``VSS`` over the band, in one row, 25 um east of
the lane row's columns. Each bump lands on a 25 um square pad. Signals stop
at M7, so over the lanes M8 and M9 carry power only.

The top's grid over the lane row is sized from the current of one bump. A
lane draws 51.5 mW at 0.7 V, 73.5 mA, and each ``VDD_LANE`` bump serves
100 x 50 um of lanes, about 18 mA at peak. M7 to M9 have 0.40 ohm a square,
V7 8.2 ohm and V8 6.3 ohm a cut (the kit's figures, as sign-off uses them).
The old grid fed each bump's current into one 1.6 um M9 strap per column
and spread it along 1.6 um M8 straps 10.8 um apart, and its M8 straps
stopped 19 um short of the lanes' north edge. Its drop was 34.4 mV (4.91%),
22.6 to 31.6 mV of it in the top's straps (top sign-off 3).

The grid is therefore a mesh of the widest straps that the rules allow:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Layer
     - Straps
     - Share of each lane net
   * - M9
     - 2 um wide, 1 um apart, in an 18 um group of ``VDD_LANE``, ``VSS``,
       ``VDD_LANE``, ``VSS``, ``VDD``, ``VSS`` across the die
     - ``VDD_LANE`` 4 um in 18, 1.8 ohm a square north to south; ``VSS``
       6 um in 18, 1.2 ohm
   * - M8, lane row
     - 2 um wide, 1 um apart, ``VDD_LANE`` and ``VSS`` pairs at a 6 um
       pitch over the lanes' whole height, a ``VDD_LANE`` strap centred on
       the lanes' mid-height
     - 2 um in 6, 1.2 ohm a square east to west
   * - M8, band
     - 1.6 um ``VDD`` and ``VSS`` pairs at a 10.8 um pitch
     - (band only)
   * - V7, V8
     - full arrays at every crossing (26 x 7 cuts on a lane pin, 17 x 18
       on a 2 um crossing)
     - under 0.1 ohm a crossing

A 25 um pad covers two or three 2 um straps of its own net on M9 for
``VDD_LANE`` (three or four for ``VSS``, one or two for ``VDD``), so each
``VDD_LANE`` bump feeds 4 to 6 um of M9 width at once, and the mesh spreads its current
over a sheet of about 1.2 to 1.8 ohm a square in each direction. For a
sheet of resistance R fed at a pad of size a and drained over a cell of
side L around it, the drop is about R I ln(L / a) / (2 pi), here
1.8 x 18 mA x ln(100 / 25) / 6.3 = 7 mV at most, so about 1% of the supply
with the vias, under the top's 1.8%. The sign-off power sources model each
pad by feed points on every M9 strap of its net that lies wholly under it,
4 um apart along the strap (``scripts/bump_sources.py``, ``make top-bumps``).

Budgets
-------

Size
~~~~

The requirements give the engine's size as estimates. The plan below sets
beside them figures that the design as built, at ``LANE_WEIGHTS`` = 4, can
be held to. Counts are standard cells besides taps and fill, and the lanes
and the 40 SRAMs (five a lane) are counted apart.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Level
     - Estimate (requirements)
     - Plan at synthesis
     - Plan after routing
   * - Lane
     - about 25,000, hold buffers included
     - 29,000
     - 34,000
   * - Top
     - about 16,000
     - 20,500
     - 32,000
   * - Placed in all
     - 8 x 25,000 + 16,000 = 216,000
     - 8 x 29,000 + 20,500 = 252,500
     - 8 x 34,000 + 32,000 = 304,000
   * - Unique logic
     - 25,000 + 16,000 = 41,000
     - 29,000 + 20,500 = 49,500
     - 34,000 + 32,000 = 66,000

At most 32% of the cells of each level may be SLVT. A run whose count goes
over the plan at either stage is a miss, and its run record explains it.
The sign-off command's size limits count synthesized cells only and are
looser than this plan.

At synthesis the lane has 28,802 cells. W sets the size of the dot-product
array, which forms W x 4 products a cycle: synthesized alone, the array is
12,813 cells at W = 4 and 16,784 at W = 8, and the whole lane is about
32,600 at W = 8. The rest of the lane does not depend on W and takes about
16,000 cells. The estimate fits neither width, so W = 4 was taken as the
nearer one.

The top has 20,297 cells at synthesis, 5,658 of them registers. Most of
these sit in the result unit, which holds a whole step's results (2,918
registers), the weight spine (1,445) and the hidden-state loader (591).
The top is also synthesized with 120 ps of margin on the core clock,
because its arithmetic and band paths fell short after placement without
it.

From synthesis to the routed layout, the lane grows by 16% and the top by
53%. The cells that layout adds, on lane route 4 and top route 5:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Cells added by layout
     - Lane
     - Top
   * - Tie cells, one for each tied pin
     - 7
     - 86
   * - Port buffers
     - 480
     - 642
   * - Clock tree buffers
     - 413
     - 400
   * - Repair buffers (setup, slew and load)
     - 2,932
     - 4,884
   * - Logic rebuilt by repair, less the synthesized cells it replaced
     - 26
     - -222
   * - Hold buffers
     - 863
     - 4,974
   * - In all
     - 4,721 (28,802 to 33,523)
     - 10,764 (20,297 to 31,061)

Scan adds no cells of its own. Every flop is swapped one for one for its
scan twin, and stitching removes the buffers that held the scan outputs
low. Its cost shows in the rows above as the buffer tree of ``scan_en``
(341 in the lane, 389 at the top) and the hold buffers on chain links (226
and 509).

Layout puts a buffer next to nearly every signal pin: 482 in the lane and
954 at the top, where the 32 lane scan outputs that the clamps drive get
theirs in a step of their own. Repair later replaces some of them (642 of
the top's remain). The clock tree takes about one buffer for every 14
registers at both levels. The lane's repair is about a tenth of its logic.
At the top, 4,455 of the repair buffers come at global placement, mostly on
nets that run along the band: the weight spine's slices and controls out to
the lanes (1,095), and the lane outputs up to their clamps (351).

The lane's 863 hold buffers lie within the 600 to 1,200 expected (see
Timing), 345 of them on the hidden-state chain inputs and 185 on the weight
inputs. The top's hold buffers were not in its estimate. Its input budgets
count from the mean clock arrival and allow no delay outside the pin at the
minimum, so a port register clocked later than that mean at FF needs the
difference, and its hold time, between pin and register. That takes 1,488
buffers on ``hs_tdata`` (five to eleven a bit, beside 148 port buffers) and
1,387 on ``w_data`` and ``w_scale``. Another 876 sit between the top's
registers and lane pins (the loader into lane 0 and the spine into every
lane), and 509 on scan links.

The plan at synthesis rounds the counts at RTL freeze up. The plan after
routing adds the growth measured above and rounds up again: 29,000 + 4,721
is about 34,000 for the lane. For the top, 20,500 + 10,764 is 31,264, which
rounds up to 32,000. Top route 7 goes over it by 978 cells (32,978),
nearly all of them hold buffers (6,574 inserted against 4,974 on route 5),
which its run record explains. Top route 9c, of release 1.1, goes over it
by 2,419 cells (34,419): its ECO also meets the port budgets of each corner
alone, as sign-off reads them, and on route 9b that took 1,973 more hold
cells (8,004 in all), which the record of top route 9 explains. Release
1.3 keeps that layout and adds the power sequencer's ECO of 16 gates
(34,435).

Lane utilization is (standard cells + macros) / core, 53% at RTL freeze.
The macros take 4 x 16.72 x 84 + 6.08 x 11.2 = 5,686 um2. At about
0.13 um2 a cell (an estimate for the kit's cells), 25,000 cells are about
3,300 um2, so the core is (5,686 + 3,300) / 0.53, about 17,000 um2. A 2:1
rectangle of that area is sqrt(17,000 / 2) = 92 um tall and 184 um wide,
hence about 185 x 92 um. At RTL freeze the lane's 28,802 cells take
3,973 um2 (0.138 um2 a cell), and the same rule gives a core of
190.67 x 95.58 um.

The SRAM columns need about 88 um of core height, their 84 um and a 2 um
halo at each end. A 2:1 outline 88 um tall is 2 x 88^2 = 15,488 um2 of
core, which at 53% holds 8,209 um2, so the cells must take at least
8,209 - 5,686, about 2,500 um2. The first synthesis is checked against
that, since a smaller lane would leave the columns taller than the outline.

Step time
~~~~~~~~~

A step costs rows x H / W cycles of compute plus its load and merge. At
W = 8 each beat carries 64 bytes, so the engine takes 76.8 GB/s at 1.2 GHz,
the whole rate of a 64-bit HBM3E channel at 9.6 Gb/s a pin.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Part
     - Cycles
     - At H = 4,096, 1,024 rows, W = 8
   * - Load
     - H / 4 + 22, from the first ``hs_tready`` to the first ``w_ready``
     - 1,046
   * - Compute
     - rows x H / W
     - 524,288
   * - Drain to final
     - last row through the pipelines and candidate unit
     - under 100 (estimate)
   * - Merge
     - 40 words + 4 x 8 through the lanes
     - 72
   * - Emit
     - ln, subtraction and 36 beats
     - about 110, of which about 75 before the first beat (top testbench,
       power-good dip sweep at H = 256, on the RTL of release 1.4)

The total is about 525,620 cycles, or 438 us, of which compute is 99.7%.
At W = 4 compute doubles to 1,048,576 cycles. The shortest step (H = 256,
one row, lanes on, every stream at full rate) is 32 cycles of compute and
reads CYCLE_COUNT 356 at W = 8 and 388 at W = 4. The load's 86 cycles at
H = 256 and these two counts were measured in the top testbench on the RTL
of release 1.4 (its run record has the run).

Timing
~~~~~~

At 833 ps a register-to-register path has 833 - 25 = 808 ps before derate.
Cells and nets are derated by 5% and the typical-only SRAM models by 10%, so
the SRAM's nominal 218 ps from clock to output counts as 240 ps, and its
read data has about 570 ps to the next register.

Port budgets are counted from the mean clock arrival at the port registers,
and every top port is registered next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Top interface
     - Outside, each way
     - Left inside (period - outside - 25 ps)
   * - Weight stream
     - 330 ps
     - 478 ps
   * - Hidden-state stream
     - 460 ps
     - 348 ps
   * - Result stream
     - 415 ps
     - 393 ps
   * - AHB-Lite
     - 900 ps of 2.0 ns
     - 1,075 ps
   * - Other functional ports
     - half the period
     - 391 ps (core), 975 ps (fabric)
   * - Every port in shift
     - 3 ns of 10 ns
     - 6,975 ps

Crossings and asynchronous inputs are bounded by 833 ps with
set_max_delay. The weight budget is the tightest because the source's data
registers must see ``w_ready`` in the same cycle, which is why the whole
weight port is grouped at the north center. Spread along the die, the
outermost slice pins would be 775 um from ``w_ready``, about 375 to 465 ps of
buffered wire against 330 ps.

Each lane port is registered next to its pin, so a lane-to-lane path is one
flop, a channel and one flop. We give 250 ps inside the lane each way, from
an input pin to its register and from a register to its output pin. That
leaves 833 - 250 - 25 = 558 ps, of which about 58 ps goes to derate and skew
between the lanes (an estimate), so the lane's constraints put 500 ps
outside every port. Outside an input the 500 ps holds the neighbour's flop
with its own 250 ps, the 10 um channel and the margin. Outside a north input
it holds the second spine stage and the spine wire down to the pin. A path
between neighbours then takes 250 + 250 ps and a few picoseconds of
channel, well inside the 808 ps.

Hold uncertainty is 8 ps at both corners. The SRAM inputs need 50 ps of hold
at every corner on all 605 inputs of a lane, against 40 to 45 ps from a flop
at FF, so each SRAM is clocked no later than the registers that drive it and
the pin channels leave room for buffers. We expect 600 to 1,200 hold buffers
a lane (an estimate), counted in its cells.

IR drop
~~~~~~~

Static drop scales with current, so the limit of 3% at 1.25 times peak
power is 3 / 1.25 = 2.4% at peak. The levels' drops add, so it is shared:
0.6% to the lane's own grid (pins to cells) and 1.8% to the top (bumps to
the lanes' pins and to the top's cells). At 0.7 V these are 4.2 mV and
12.6 mV.

Peak is a sustained step on all heads with a weight beat every cycle, with
4 mW added per 256x128 SRAM and 1 mW per 32x46 SRAM (17 mW a lane). The
kit's SRAM Liberty charges its own clock power as well (about 3.4 mW per
macro clocked every cycle), so the IR figures are conservative by that
amount. The power corner is the sign-off command's typical one.

Verification
------------

A bit-exact Python model of the arithmetic above comes before the RTL and
writes the test vectors. The top testbench is written from this
specification and the interface document alone, and checks the engine
against those vectors. One of its runs is a sustained workload that measures
the weight rate and gives the activity for power. The lane testbench
measures the two lane latencies, at most 3 cycles for the chain and 4 for
the merge.

Our own scripts cover what the sign-off command does not: a scan shift
through every chain that also checks that ``pwr_lane_req`` stays high, a
four-state reset simulation in which no control output is unknown, a
four-state power cycle on the final netlists (lanes corrupted while off, no
top output unknown, the next step at H = 256 matching the model), flat timing
of the top with all eight lanes, the clamp structure, lane utilization,
channel widths, SLVT share and the floorplan rules above.
