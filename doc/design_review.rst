Design review
=============

The plan was reviewed before any design work by working concrete cases
through it: the data path at its limits, errors and mode changes, and the
budgets recomputed from the floorplan. Every finding came with a case that
fails, and the plan was fixed before the RTL was written. A second review of
the error, power, reset and scan handling added S1 to S6, which the
specification now states as rules.

A finding is serious when the case gives wrong results, corrupts or hangs a
stream, or breaks a limit of the specification. It is minor when a figure
or a statement of the plan was wrong but the design had the margin to
absorb it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - At W = 8 lane 0's scale arrives on beat 4b, and a single scale
       register takes block b + 1's scale on beat 4b + 4, while block b's
       exact sum closes at cycle 4b + 5 or later. Lanes 0 to 5 then scale
       block b by the next block's exponent. A test with one scale per row
       cannot see it.
     - serious
     - The spine holds the scales and hands all eight to the lanes with the
       block's last beat, and each lane carries its scale down the pipeline
       with that beat's products.
     - Top ``scales``, in which every lane's scale changes on every block
   * - R2
     - The kit's SRAM models OR each write into the old word. After a power
       cycle the words are unknown, a write of 0x38 reads back unknown and
       every result of the next step is unknown. Back-to-back steps read
       the earlier step's data ORed with their own, and writing valid = 0
       does not clear a candidate.
     - serious
     - The project's own model of each macro, with plain writes and the
       kit's pins, is named as the macro model in both sign-off
       configurations and used in every simulation. Candidate valid bits
       are flops cleared at step start.
     - Top ``two_steps``, and the four-state power-cycle simulation on the
       final netlists
   * - R3
     - With replacement of the minimum the lists stay in slot order, so a
       lane holding 1.0 in slot 0 and 9.0 in slot 1 drops 9.0, the engine's
       best logit. The sequencer also left compute on its beat count while
       the last row was still in the pipelines, and with one row per lane
       lane 0's m was still negative infinity and the exp argument NaN.
     - serious
     - A rank table per head with binary-search insertion (at most 8
       cycles a candidate). The merge reads the lane's own list in rank
       order. Each lane raises ``sts_final`` when its pipelines are empty,
       and the merge starts when all eight are final.
     - Top ``one_row`` (one row per lane at H = 256) and ``rising`` (every
       row inserts), lane ``merge``
   * - R4
     - An incoming candidate that waits behind four of the lane's own
       leaves four slots later than it entered, so a fixed latency per word
       was false, and a sum word slower than the next head's maximum word
       swaps with it.
     - minor
     - Latency is counted by slot. Output word i leaves exactly 4 cycles
       after input word i entered, and a frame is 40 consecutive words.
     - Lane ``latency`` (merge latency by slot, with an assertion that
       frames are dense) and lane ``merge``
   * - R5
     - The synchronized fabric reset releases two fabric cycles after
       ``fabric_rst_n`` rises, so a START written in the first cycle after
       the release completes with OKAY and is lost.
     - serious
     - Each port shows not ready from the release of its reset pin until
       its logic has left reset, and AHB-Lite inserts wait states.
     - Top ``resets``: each reset alone in mid-traffic, with an access in
       the first cycle after it ends
   * - R6
     - A power loss after weight beat 200,001 of 524,288 drops ``w_ready``
       while the channel still offers 324,287 beats, and the next step
       takes them as its own with the scale schedule shifted by one beat. A
       misplaced ``hs_tlast`` was never checked, and a core reset cut the
       result packet without ``res_tlast``.
     - serious
     - After an error the ports stay ready and discard the step's remaining
       beats. ``hs_tlast`` is checked against the count, and an aborted
       step sends no results. The stream partners must be reset or flushed
       with the core domain.
     - Top ``power_loss`` and ``tlast``, each followed by a clean step
   * - R7
     - The request falls, a start arrives 10 ns later while
       ``pwr_lane_good`` is still high, and the lanes are released while the
       regulator finishes the power-down it was asked for. The regulator
       can also see a request pulse one fabric cycle long.
     - serious
     - A four-phase handshake. The lanes count as off only after the
       synchronized ``pwr_lane_good`` has fallen and a minimum off time has
       passed, and a start during a power-down waits for it.
     - Top ``power_states``: a start in every power state, with a
       regulator model whose good lags the request
   * - R8
     - The request registers are on the chains, so shift data switches
       ``pwr_lane_req`` at up to 50 MHz and the rail with it. With
       ``scan_mode`` releasing the clamps, unknown lane outputs reach the
       top's chains.
     - serious
     - An always-on gate after the request register holds ``pwr_lane_req``
       high while ``scan_mode`` is 1, timed in shift. The test procedure
       waits for ``pwr_lane_good`` before shifting.
     - Scan shift simulation, which checks that ``pwr_lane_req`` stays high
       through every chain's shift
   * - R9
     - ``pwr_lane_good`` passes a two-flop synchronizer and the
       clamp-enable register, three core cycles, before the clamps close,
       and nothing bounded how late it may fall.
     - minor
     - The clamps close within four core cycles of the pin, and
       ``pwr_lane_good`` must fall at least 10 ns before ``VDD_LANE``
       leaves its operating range. The result unit clears its frame state
       on an error.
     - Top ``power_loss``, which corrupts the lanes four core cycles after
       good falls and checks that no top output is unknown
   * - R10
     - With the weight data pins spread over the die, the outermost slice
       pins were 775 um from the ``w_ready`` pin, about 375 to 465 ps of
       buffered wire against 330 ps outside.
     - serious
     - The whole weight port is grouped at the north center and registered
       at the pins, and one more spine stage carries each slice to its lane
       with equal latency.
     - Placed timing of the weight port against its budget, and the
       floorplan check of pin sides
   * - R11
     - The kit's SRAM Liberty charges about 3.4 mW per macro clocked every
       cycle, and the IR run adds 4 mW and 1 mW on top, so SRAM power is
       counted twice.
     - minor
     - None to the limits, because the added figures are the
       specification's. The IR figures are conservative by the Liberty
       power, and the documents say so.
     - IR run with per-macro power reported next to the drop
   * - R12
     - The SRAM views need 50 ps of hold on all 605 inputs of a lane at
       every corner, while a flop at FF gives 40 to 45 ps, so 600 to 1,200
       hold buffers a lane were missing from the cell count.
     - minor
     - Each SRAM is clocked no later than the registers that drive it, the
       pin channels leave room for buffers, and the cell count includes
       them.
     - Lane hold at FF after the clock tree, and the cell count after
       repair
   * - R13
     - M5 runs north to south, so it cannot carry the chains across the
       SRAM columns. Only M6 crosses them, with about 1,100 free tracks
       against about 400 nets at the busiest column.
     - minor
     - The plan now names M6.
     - The lane's global-route congestion map over the SRAM columns
   * - S1
     - After an early ``hs_tlast`` at beat 10 of 512 has closed the packet,
       discarding "up to the next ``hs_tlast``" swallows the whole of the
       next step's packet, and so on for every step after it.
     - serious
     - Error recovery discards only the rest of the failed step's own
       packet, which is open from step start until its first accepted
       ``hs_tlast``, early or not. Weight beats are counted separately, up
       to the step's configured count.
     - Top ``tlast`` (early and missing ``hs_tlast``, each followed by a
       clean step) and ``power_loss``
   * - S2
     - POWER_DOWN written during compute, or the idle timer expiring during
       a long emit, powers the lanes down and turns a healthy step into a
       power loss.
     - serious
     - A power-down command is held until the step, its emit or error
       discard included, has finished.
     - Top ``power_states``
   * - S3
     - When ``ahb_hready`` comes from another slave, wait states cannot
       protect the first transfer after a fabric reset, because the bus
       moves on while this slave is still in reset and misses the address
       phase.
     - serious
     - The address-phase capture registers have no reset and sample
       whenever ``ahb_hready`` is high, and ``ahb_hreadyout`` is held low
       for a captured transfer until the fabric logic has left reset.
     - Top ``resets`` and ``registers``
   * - S4
     - A lane power loss during emit clears the result unit's frame state
       and cuts the result packet, leaving the partner without
       ``res_tlast``.
     - serious
     - Once the result unit holds all 40 merge words, the step emits its 36
       beats and finishes normally.
     - Top ``power_loss``
   * - S5
     - START at H = 256 while the lanes are off, then HIDDEN written to
       4,096 during the power-up: a step that reads the registers when the
       lanes come on expects 512 hidden-state beats from a 32-beat packet.
       A fabric reset during the wait does the same.
     - serious
     - The whole step configuration travels with the start command, so
       later register writes or a fabric reset do not affect that step.
     - Top ``power_states`` and ``registers``
   * - S6
     - ``scan_mode`` raised while the lanes are unpowered releases the
       clamps, and lowering it with shifted values in the clamp and request
       registers can open the clamps on lanes whose rail is dropping.
     - serious
     - ``scan_mode`` releases the clamps only while ``pwr_lane_good`` is
       high. The test procedure asserts both resets and clocks both domains
       with ``scan_en`` low before lowering ``scan_mode``.
     - Scan shift simulation

The other runs of the top testbench (``workload``, ``backpressure`` and
``ties_nonfinite``) and the lane's ``workload`` cover normal operation, the
throughput and the tie and NaN rules rather than a finding.
