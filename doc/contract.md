# Engineering contract (working draft, to be folded into doc/spec.rst and doc/interface.rst)

Every number and rule here is binding on the model, the RTL and the testbenches. Prose will be rewritten.

## 1. Sizes and names

- Levels: `lmh_lane` (eight instances `u_lane0` .. `u_lane7`, explicit instances, no generate) and `lmh_top`.
- Package `lmh_pkg` (rtl/lmh_pkg.sv): `LANE_WEIGHTS` = 8 (4 or 8 legal), `LANES` = 8, `HEADS` = 4,
  `MAX_HIDDEN` = 4096, `MAX_ROWS` = 1024, register offsets, beat field positions.
- Clocks: `core_clk` 833 ps, `fabric_clk` 2.0 ns, asynchronous. Lane clock port `clk`, its SDC clock is named `core_clk`.
- Every flop has a synchronous reset or none. No asynchronous reset anywhere.
- SRAMs: `fakeram_256x128` (four per lane, one per head) and `fakeram_32x46` (one per lane), always behind
  wrappers `lmh_sram_256x128` and `lmh_sram_32x46` with ports `clk, ce, we, addr, wdata, rdata`.
  Kit pins: `clk, ce_in, we_in, addr_in, wd_in, rd_out`. One port, no write mask, read data valid the cycle after
  a read with `ce_in` high, X otherwise (use read data only in the cycle after its read).
- Project SRAM models: tb/models/fakeram_256x128.sv and tb/models/fakeram_32x46.sv, same module and pin names as the
  kit, plain writes (`mem[a] <= wd`), `rd_out <= mem[a]` when `ce_in`, `rd_out <= 'x` when not.
- Other wrappers: `lmh_clock_gate` (ICGx1_ASAP7_75t_R: pins ENA, SE, CLK, GCLK; ports `clk, enable, test_enable, gclk`),
  `lmh_sync` (two-flop synchronizer, plain RTL, parameter-free, one bit: `clk, d, q`),
  `lmh_reset_sync` (`clk, rst_n_pin, scan_mode, rst_n`: two flops sampling the pin, `rst_n = scan_mode ? rst_n_pin : stage2`),
  `lmh_clamp` (one module per polarity is not needed: AND clamps only, idle value 0, `d, clamp, q`, q = d & ~clamp,
  built from AND2x2_ASAP7_75t_R and an inverter cell INVx1_ASAP7_75t_R instantiated, width parameter).

## 2. Number formats

- E4M3: S.EEEE.MMM, bias 7, no infinity, S.1111.111 is NaN, largest 448. Subnormals (E = 0) are values M x 2^-9.
- E8M0 scale s: 2^(s-127); s = 0xFF is NaN.
- FP32 everywhere in the engine follows one rule: round to nearest, ties to even, on an unbounded exponent; then a
  result whose magnitude is below 2^-126 becomes +0, and one at or above 2^128 becomes infinity of its sign.
  Inputs are never subnormal (none can arise). No operation produces -0: an exact zero result is +0.
- FP32 compare is by real value (there is no -0, so bit patterns of finite values order as sign-magnitude numbers).

## 3. Row arithmetic (lane)

Weight element k of a row (k = 0..H-1) meets hidden element k of each head.

- Product p = w x h exactly as an integer in units of 2^-18: for each operand, significand m = 8 + mant (E >= 1)
  or mant (E = 0), exponent e' = max(E, 1); p = (-1)^(sw^sh) x m_w x m_h x 2^(e'_w + e'_h - 2). |p| < 2^36.
- Block j covers elements 32j .. 32j+31. S_j = sum of its 32 products, exact (|S_j| < 2^41, 42-bit signed).
- Block result b_j = FP32(S_j x 2^-18 x 2^(scale_j - 127)), one rounding by the rule of section 2.
  S_j = 0 gives +0. A NaN element (w or h) in the block or scale_j = 0xFF makes the block non-finite;
  so does overflow of b_j to infinity.
- Accumulation: acc = +0; for j = 0 .. H/32-1: acc = FP32(acc + b_j). Overflow to infinity, or any non-finite block,
  makes the row's logit non-finite for that head (sticky within the row).
- The row logit x for head h is acc after the last block.
- A non-finite logit takes no part in the candidate lists or the log-sum-exp. The lane raises `sts_nonfinite`
  (sticky until the next `ctl_start`), and the top sets ERROR.NONFINITE (the step still completes with results).

## 4. exp unit (one per lane, pipelined, one argument a cycle)

Input d is FP32 with d <= 0, or -infinity. Output exp(d) as FP32.

1. d = +0 gives 1.0 (0x3F800000). d = -infinity, or |d| >= 128 (biased exponent >= 134), gives +0.
2. a = floor(|d| x 2^20) (unsigned, < 2^27).
3. u = floor(a x 24204406 / 2^24). (24204406 = round(log2(e) x 2^24).)
4. n = ceil(u / 2^20); f = n x 2^20 - u (0 <= f < 2^20); result exponent e = -n.
5. T[k] = round(2^(k/128) x 2^23) for k = 0..128 (T[0] = 2^23, T[128] = 2^24).
   i = f >> 13, r = f & 0x1FFF; mant = T[i] + (((T[i+1] - T[i]) x r) >> 13)   (2^23 <= mant < 2^24).
6. If e < -126 the result is +0, else sign 0, biased exponent e + 127, fraction mant[22:0].
Accuracy: relative error below 1e-5 against exp in double precision, for results of 2^-126 and above.

## 5. ln unit (one in the top, used four times a step)

Input s: FP32, positive normal. s = 2^E x (1 + M/2^23).
1. L[k] = round(log2(1 + k/128) x 2^24), k = 0..128 (L[0] = 0, L[128] = 2^24).
2. i = M >> 16, r = M & 0xFFFF; frac = L[i] + (((L[i+1] - L[i]) x r) >> 16).
3. t = E x 2^24 + frac (signed). p = t x 11629080 (11629080 = round(ln 2 x 2^24)).
4. ln(s) = FP32(p x 2^-48), one rounding (rule of section 2); p = 0 gives +0.
Accuracy: absolute error below 1e-5.

## 6. Fused multiply-add (log-sum-exp and merge)

fma(a, b, c) = FP32(a x b + c), one rounding, for a, b, c >= 0 (positive normal or +0). Both uses share one unit a lane.

## 7. Online log-sum-exp (per lane, per head)

State: m (FP32), s (FP32), empty flag (set by `ctl_start`). For each finite row logit x, in row order:
- empty: m = x, s = 1.0, empty = 0.
- x > m: d = FP32(m - x); e = exp(d); s = fma(s, e, 1.0); m = x.
- otherwise (x <= m): d = FP32(x - m); e = exp(d); s = fma(1.0, e, s); m unchanged.
(An FP32 subtraction that overflows gives -infinity, so exp gives +0.)

## 8. Candidate lists and ranking

Entry: valid (1), engine row (13 bits, = lane x 1024 + row), logit (FP32): 46 bits, packed
{valid[45], row[44:32], logit[31:0]}. Token number = engine_index x 8192 + engine row (17 bits).
Order: A ranks before B if A is valid and B is not, or both are valid and (A.logit > B.logit, or
A.logit = B.logit and A.row < B.row). Invalid entries are all zero in the frame.
Each lane keeps, per head, the best eight of its finite rows by this order. The engine's list is the best eight
of all its finite rows. Rank table in flops, list in the 32x46 SRAM at word head x 8 + slot, at most 8 cycles a
candidate, valid bits in flops cleared at `ctl_start`.

## 9. Merge frame

40 words of 46 bits, one a cycle, dense; `mg_*_first` marks word 0. For head h = 0..3, words 10h .. 10h+9:
word 10h = m (FP32 in bits 31:0, bits 45:32 zero), words 10h+1 .. 10h+8 = candidates best first,
word 10h+9 = s (FP32 in 31:0). An empty head has m = -infinity (0xFF800000) and s = +0.
The top injects into lane 0 an empty frame (m = 0xFF800000, candidates all zero, s = 0) for every head.
Lane merge per head, incoming (m_i, s_i), own (m_o, s_o):
- both empty: m = -inf, s = +0. Only incoming empty: own values. Only own empty: incoming values.
- m_i > m_o: d = FP32(m_o - m_i); e = exp(d); s = fma(s_o, e, s_i); m = m_i.
- otherwise: d = FP32(m_i - m_o); e = exp(d); s = fma(s_i, e, s_o); m = m_o.
Candidates: output slot j is the j-th best of (incoming 8) union (own 8). Compare and select in one cycle.
Latency by slot: output word i leaves exactly 4 cycles after input word i entered (on the ports: in at cycle t,
out at cycle t+4). Hidden-state chain latency: exactly 2 cycles, west pins to east pins.

## 10. Result unit (top)

Per head: if m = -inf: LSE = -inf (0xFF800000). Else LSE = FP32(m + ln(s)).
Log-probability of a valid candidate = FP32(logit - LSE).
Result beats, 64 bits, per head h = 0..3 in order: eight candidate beats (rank 0..7), then one LSE beat:
36 beats, `res_tlast` on the last.
- [31:0] FP32 value (log-probability, or the LSE on the LSE beat)
- [48:32] token number (17 bits) (0 on the LSE beat and on an invalid candidate)
- [51:49] rank (0 on the LSE beat)
- [53:52] head
- [54] kind: 0 candidate, 1 LSE
- [55] valid: 1 for a valid candidate and for every LSE beat; 0 for an empty candidate slot (then [31:0] = 0)
- [63:56] zero

## 11. Streams and their timing

- Hidden states: 4 x H/32 beats of 256 bits (32 elements, element e of a beat at bits 8e+7:8e):
  head 0 elements 0..H-1, then heads 1, 2, 3; `hs_tlast` on the last. Each beat becomes two chain words:
  bits 127:0 at word address 2k, bits 255:128 at 2k+1, where k is the beat's index within its head.
  The loader sends one chain word a cycle, so `hs_tready` is high at most every other cycle.
  `hs_tready` is high only while a step's hidden-state packet is open (load, or discard after an error).
- Weights: beat b of the step (b = 0 .. rows x H/8 - 1) carries row r = b / (H/8), elements 8q .. 8q+7 with
  q = b mod (H/8), for every lane: lane L's slice is w_data[64L+63:64L], element i of the slice at bits 8i+7:8i.
  Block j of a row is its beats 4j..4j+3. Scale sideband: on beat q' = b mod 4 of a block,
  w_scale[7:0] is the scale of lane 2q' and w_scale[15:8] that of lane 2q'+1.
  `w_ready` is a register driven by the step sequencer alone; high only in compute (W = 8: every cycle until the
  step's rows x H/8 beats are taken; W = 4: at most every other cycle) and in an error discard (every cycle).
- Results: AXI4-Stream rules; `res_tvalid` never falls without a handshake.

## 12. Lane ports

| Port | Dir | Width | Side | Meaning |
|---|---|---|---|---|
| clk | in | 1 | north | core clock (gated lane clock) |
| rst_n | in | 1 | north | synchronous reset, active low |
| hs_in_valid, hs_in_head, hs_in_addr, hs_in_data | in | 1, 2, 8, 128 | west | chain word in |
| hs_out_valid, hs_out_head, hs_out_addr, hs_out_data | out | 1, 2, 8, 128 | east | chain word out, 2 cycles later |
| mg_in_valid, mg_in_first, mg_in_data | in | 1, 1, 46 | west | merge word in |
| mg_out_valid, mg_out_first, mg_out_data | out | 1, 1, 46 | east | merge word out, 4 cycles later |
| wt_valid | in | 1 | north | a weight slice this cycle |
| wt_data | in | 64 | north | eight E4M3 weights |
| wt_scale | in | 8 | north | the lane's E8M0 scale of the block that this beat closes |
| wt_scale_valid | in | 1 | north | high with the last beat (beat 3) of every block |
| ctl_start | in | 1 | north | one-cycle pulse: new step. Captures ctl_hidden, ctl_rows; clears lists, LSE state, counters, sts_* |
| ctl_hidden | in | 13 | north | H (256..4096, multiple of 32), static during a step |
| ctl_rows | in | 11 | north | rows per lane (1..1024), static during a step |
| ctl_lane | in | 3 | north | lane index, tied at the top |
| sts_final | out | 1 | north | every row of the step has passed the accumulators, LSE and candidate unit |
| sts_nonfinite | out | 1 | north | a non-finite logit was seen this step |
| scan_en, scan_mode | in | 1, 1 | north | test |
| scan_in | in | 4 | north | chain inputs |
| scan_out | out | 4 | north | chain outputs, tied low in RTL |

The lane takes a weight slice at most every cycle (W = 8) or every other cycle (W = 4). All ports are registered
next to their pins (inputs captured on entry, outputs driven from flops).

## 13. Top ports

| Port | Dir | Width | Clock |
|---|---|---|---|
| core_clk, fabric_clk | in | 1 | |
| core_rst_n, fabric_rst_n | in | 1 | asynchronous assertion and release, synchronized inside |
| w_valid, w_ready, w_data, w_scale | in, out, in, in | 1, 1, 512, 16 | core |
| hs_tvalid, hs_tready, hs_tdata, hs_tlast | in, out, in, in | 1, 1, 256, 1 | core |
| res_tvalid, res_tready, res_tdata, res_tlast | out, in, out, out | 1, 1, 64, 1 | core |
| ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0], ahb_hwrite, ahb_hsize[2:0], ahb_hburst[2:0], ahb_hprot[3:0], ahb_hwdata[31:0], ahb_hready | in | | fabric |
| ahb_hreadyout, ahb_hresp, ahb_hrdata[31:0] | out | | fabric |
| pwr_lane_req | out | 1 | fabric |
| pwr_lane_good | in | 1 | asynchronous |
| irq | out | 1 | fabric |
| scan_en, scan_mode | in | 1 | both |
| scan_in[36:0], scan_out[36:0] | in, out | 37 | chain 4L+c is lane L chain c (0..31); 32..35 top core-clock chains; 36 top fabric-clock chain |

## 14. Registers (AHB-Lite, 32-bit, word aligned; other sizes than word: OKAY, byte lanes ignored = whole word access)

| Offset | Name | Access | Side | Fields |
|---|---|---|---|---|
| 0x00 | ID | RO | fabric | 0x4C4D4801 |
| 0x04 | CTRL | WO (reads 0) | core | [0] START, [1] POWER_UP, [2] POWER_DOWN |
| 0x08 | HIDDEN | RW | fabric | [12:0] H, reset 4096 |
| 0x0C | ROWS | RW | fabric | [10:0] rows per lane, reset 1024 |
| 0x10 | ENGINE | RW | fabric | [3:0] engine index, reset 0 |
| 0x14 | PWR_IDLE | RW | core | [15:0] idle time before automatic power-down, in units of 256 core cycles; 0 = never. reset 0 |
| 0x18 | PWR_OFF_MIN | RW | core | [15:0] minimum off time, core cycles, reset 64 |
| 0x1C | STATUS | RO | fabric | [0] BUSY, [1] EMIT, [4:2] PHASE, [6:5] POWER, [7] CORE_RESET |
| 0x20 | ERROR | W1C | fabric | [0] HS_TLAST, [1] POWER_LOSS, [2] CONFIG, [3] BUSY, [4] COMMAND, [5] NONFINITE |
| 0x24 | IRQ_ENABLE | RW | fabric | [0] DONE, [1] ERROR |
| 0x28 | IRQ_STATUS | W1C | fabric | [0] DONE (a step's last result beat was sent), [1] ERROR (any ERROR bit set) |
| 0x2C | STEP_COUNT | RO | core | steps completed with results since core reset |
| 0x30 | CYCLE_COUNT | RO | core | core cycles of the last completed step, from its start in the core to its last result beat |

- Unmapped offsets: OKAY, read 0, writes ignored.
- "core"-side registers (CTRL, PWR_IDLE, PWR_OFF_MIN, STEP_COUNT, CYCLE_COUNT) answer ERROR (two-cycle AHB error
  response) while the core domain is in reset (STATUS.CORE_RESET = 1). Others always answer.
- CTRL write with more than one bit set: ignored, ERROR.COMMAND. With none: nothing.
- START: carries HIDDEN, ROWS, ENGINE with it across the crossing; later writes or a fabric reset do not affect that step.
  Illegal configuration (H < 256, H > 4096, H mod 32 != 0, rows 0 or > 1024): rejected, ERROR.CONFIG.
  START while a step is pending, loading, computing or merging (STATUS.BUSY): ignored, ERROR.BUSY.
  START while the previous step's results are still being sent (EMIT only) is accepted; its merge waits until the
  result unit has sent the previous step's last beat.
- A CTRL, PWR_IDLE or PWR_OFF_MIN write while the previous command is still crossing inserts wait states until it has crossed.
- PWR_IDLE and PWR_OFF_MIN writes are sent to the core as commands; the fabric side sends both again whenever the core
  domain leaves reset.
- STATUS.BUSY is set by the fabric side when START is accepted and cleared when the core reports that the step's merge
  has ended or the step has ended with an error. EMIT: results being sent. PHASE: 0 idle, 1 power wait, 2 load, 3 compute,
  4 merge, 5 discard. POWER: 0 off, 1 powering up, 2 on, 3 powering down. Status is at most 16 fabric cycles old.
- irq = OR of (IRQ_STATUS & IRQ_ENABLE), from a fabric register.

## 15. Step sequence (core)

idle -> (power wait: until the lanes are on) -> load -> compute -> merge -> idle; results are then sent by the result unit.
- Start in the core: the configuration of the command is captured; `ctl_start` is pulsed to all lanes once they are on,
  before the first chain word.
- Load: hidden-state packet open. After its 4H/32 beats with `hs_tlast` on the last and the last chain word through
  lane 7's chain register, compute begins.
- Compute: exactly rows x H/8 weight beats are accepted. Then the sequencer waits for every lane's `sts_final`, and for
  the result unit to be free, and injects the empty frame into lane 0 (merge). Merge ends when the result unit holds lane
  7's 40 words. From then on the step completes and sends its 36 beats even if the lanes lose power.
- Errors (before merge end): misplaced `hs_tlast` (on a beat other than the last expected one, or missing on it), or
  `pwr_lane_good` falling while the lanes are on. The step aborts: the hidden-state packet, if still open, is accepted
  and discarded up to and including its first `hs_tlast`; weight beats are accepted (every cycle) and discarded until the
  step's rows x H/8 beats have been taken in all. An early `hs_tlast` closes the packet. A missing one leaves it open.
  Then ERROR bit, IRQ ERROR, no results, back to idle.
- A power-down command (or automatic power-down) is held while a step is pending or running, including discard and emit.

## 16. Power sequence (core)

States off, powering up, on, powering down. Power-up: raise request, wait for synchronized `pwr_lane_good`, enable the
lane clock, hold lane reset 16 cycles, release it, release the clamps (on). Power-down: clamps on, lane reset on, lane
clock off, request low, wait for synchronized good low and PWR_OFF_MIN cycles (off). good falling while on: clamps close
within four core cycles of the pin, the step ends with POWER_LOSS, the sequence continues as a power-down.
Start while off or powering down: waits for off, then powers up. Clamp enable resets to 1; the lane reset to asserted.
`pwr_lane_req` pin = fabric-clock copy (no reset) of the core request register, OR `scan_mode`.
Clamp gates: clamp = scan_mode ? ~pwr_lane_good (pin) : clamp_enable register.
Lane clock gate: enable from the power sequencer, test enable = scan_mode.

## 17. Resets

- core reset alone: streams, sequencer, result unit, lanes to idle; lanes clamped, reset, clock off, request low.
- fabric reset alone: registers and bus interface to reset values, IRQ cleared; a running step and lane power unaffected.
- Ports show not ready from the reset pin's release until their logic has left reset. AHB: the address phase is captured
  by registers without reset whenever `ahb_hready` is high, and `ahb_hreadyout` stays low for a captured transfer until the
  fabric logic has left reset; then the transfer completes normally.

## 18. Test vectors (tests/cases/NAME/)

stepK.cfg: hex words, one a line: H, rows, engine, weight_mode (0 file, 1 generator), seed, hs beats, weight beats.
stepK.hs: one 256-bit beat a line (64 hex digits, hs_tdata), 4H/32 lines.
stepK.w (file mode): one beat a line: 4 hex digits of w_scale then 128 of w_data (132 digits).
stepK.res: 36 lines of 16 hex digits (expected res_tdata), absent for a step that ends in error.
Generator mode (for long workloads): xorshift32 from the seed (state ^= state << 13; state ^= state >> 17;
state ^= state << 5, 32-bit; output = new state). For each beat: 16 outputs give w_data (output 0 is bits 31:0), every
byte ANDed with 0xBF (no NaN, |w| <= 1.875); one more output o gives w_scale = (o & 0x0F0F) + 0x7878.
Lane cases (tests/cases/lane_NAME/): lane.cfg (H, rows, lane index), lane.chain (lines of head(1 hex) addr(2 hex)
data(32 hex)), lane.w (lines of 2 hex scale then 16 hex slice; the scale is used on every fourth line),
lane.mg_in (40 lines of 12 hex digits), lane.mg_out (40 lines, expected).

## 19. Details settled with the model

- Empty candidate beat: [31:0], the token and valid are zero; rank [51:49] still holds the slot number and [53:52] the
  head. An empty head's LSE beat carries 0xFF800000 with valid = 1.
- Vector files: all hex lowercase, no separators; .cfg values 8 digits each, seed 0 in file mode; lane.chain lines are
  35 digits (head, address, data), lane.w lines 18 (scale, slice). In lane.w the block's scale is written on all four
  lines of the block; the fourth line's is the one used.
- Ties in the lane merge follow the row number (the order of section 8), not the side an entry came from.
- Incoming frames may have fewer than eight valid candidates in a head; the empty (all-zero) words come last.
- ln accuracy (absolute error below 1e-5) holds for s in [2^-90, 2^91); the engine's sums lie in [1, 8192].
- An extra top-level case, sparse (H 256, 1 row, engine 7): a head with no finite logit (-infinity LSE beat) and heads
  with fewer than eight candidates.
- Test command of the model: python3 -m unittest discover -s model/tests -t model
