Design review
=============

The plan was reviewed before design work by readers who had no part in it
and got only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second reading of
the plan and the requirements added DR12 to DR16. The change to three lanes
and its floorplan (plan, "Size" and "Floorplan") was reviewed the same way
and added DR17 to DR31, and readings of the interface and of the resets
against the RTL added DR32 and DR33. Each row gives the
failing case, its severity, the fix now in the plan and the interface, and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR1
     - serious
     - With a fixed halving in all 20 stages, a noise-only block ends with
       correlation noise near 0.2 LSB while the bias of round half up grows
       to 2.5 LSB at lag 0, so every hypothesis peaks at lag 0.
     - Block floating point a stage, exponent carried to the peak list,
       round half to even, saturating products, and a threshold relative to
       the mean magnitude, derived from noise-only blocks in the model.
     - Model test ``model/test_threshold.py``; bench run ``weak``.
   * - DR2
     - serious
     - Read through one port, the spectrum's first stage takes 1,024 cycles,
       and at ``LANES`` = 3 the first hypothesis after a swap would wait
       about 12,100 cycles.
     - Stage 1 reads samples j and j+512 through both ports. No hypothesis
       starts before its chunk and spectrum are complete. A lane waits for
       at most one stage 10 on a shared port.
     - Bench run ``workload`` (``FIGURE hypothesis_cycles`` over every
       hypothesis, the first after a swap included).
   * - DR3
     - serious
     - A key rewritten as four words while the cipher works on that
       satellite gives a chunk with a mixed key, and nothing tells the host.
     - Four staged words committed whole by a fifth write. The cipher
       latches a satellite's key once a chunk. KEY_STATUS names the first
       snapshot that used the commit.
     - Bench run ``key_commit``.
   * - DR4
     - serious
     - With the macro rows flush to the west core edge, the outer 512 x 32
       macros' clock, select and address pins face the boundary and cannot
       be routed, and rows N and M measured 2,826 um against 2,820.
     - Rows set in 25 um from the west and east core edges, unused port-1
       inputs tied off beside their pins.
     - Floorplan check in CI (insets, orientations, pin sides) and the
       first global route.
   * - DR5
     - serious
     - A core reset after the core acknowledged lets the stale acknowledge
       reach the host, and the write that the reset cleared is lost. A
       request raised during ``reg_rst_n`` was still performed. An
       asynchronous clear of ``res_valid`` and ``res_data`` gave skewed
       values in the consumer's window.
     - ``reg_req`` through a flop cleared by ``reg_rst_n``. A core reset
       clears ``reg_ack`` at once and the core side of the handshake, whose
       acknowledge the synchronizer then carries low long before
       ``reg_ack`` leaves reset (DR33). Result port on a synchronized reset,
       ``res_data`` without reset. Minimum reset lengths specified.
     - Bench runs ``core_reset``, ``reg_reset`` and ``resets_min``.
   * - DR6
     - serious
     - ``fe_clk`` stops for 10 us in mid-block and restarts: the block
       completes under its first tag with samples displaced, so hits are
       off by up to 102 lags with no flag, and a permanent stop hangs the
       search.
     - Watchdog of 32 ``core_clk`` cycles without a sample discards the
       block, sets STATUS.fe_lost and restarts capture with a new tag.
     - Bench run ``fe_stop``.
   * - DR7
     - serious
     - With the reset synchronizers in the scan chains, a 0 shifted into a
       synchronizer's last stage resets the whole domain, chain included.
     - In ``test_mode`` each reset comes from its pin through a mux after
       the synchronizer, and no chain ends on a synchronizer's first stage.
     - Scan shift simulation through every chain with patterns of 0s and
       1s; sign-off crossings in both modes.
   * - DR8
     - serious
     - Band A east was given the cipher, builder, register port and key
       store, about 149% of its area.
     - Register port and key store in band B east, cipher and builder in
       band A east and the north band east, the capture group in the row S
       central column.
     - Density and congestion maps of the first placement, in the run
       records.
   * - DR9
     - serious
     - Code chunks facing the north band put their only used port beside the
       feedthrough, about 214 horizontal wires against 220 met3 tracks.
     - Code chunks R0 and keystream FS, both with port 0 facing band A.
     - Floorplan check in CI (orientation) and global-route congestion in
       the north band.
   * - DR10
     - minor
     - The 512 x 32 macro's addr1[8:7] pins sit on its south edge, so every
       read port routes two address bits around its macro.
     - Counted in the channel budgets.
     - Global route with no overflow.
   * - DR11
     - minor
     - A segment that starts anywhere spans three 128-chip blocks and may
       cross the end of the 5,115-chip period.
     - Segments start on 128-chip boundaries. The plan fixes the period-end
       case and how the lag counts.
     - Model test of the segment arithmetic; bench run ``period_end``.
   * - DR12
     - serious
     - Codes built for the tag's own epoch never match a real signal, which
       left each satellite 70 ms or more earlier, by a different amount for
       each satellite.
     - A predicted delay for each satellite (DELAY registers, milliseconds
       and chips) is subtracted from the tag before the segment is chosen,
       and lags count from that segment.
     - Bench run ``workload`` (satellites at delays near 80 ms).
   * - DR13
     - serious
     - A segment from block 38 or 39 needs five chips of a third counter
       block (5,115 = 39 x 128 + 123), which two blocks a code cannot give,
       and three blocks for 16 satellites need 384 keystream words against
       256.
     - The cipher makes three blocks a code, and the keystream holds one
       group of eight satellites (192 words) a macro.
     - Bench run ``period_end``; model test of the segment arithmetic.
   * - DR14
     - serious
     - A core reset during a key load clears the staged words, the
       interrupted commit is then performed and copies a half-zero key, and
       the host sees a normal acknowledge.
     - A valid bit a staged word. A commit without all four leaves the key
       unchanged and sets STATUS.key_error.
     - Bench runs ``regs`` (incomplete commit) and ``core_reset`` (core
       reset between staged words).
   * - DR15
     - serious
     - An asynchronous clear of ``reg_ack`` and ``reg_rdata`` near the
       host's sampling edge lets the host take a partly cleared word with
       ``reg_ack`` still high.
     - ``reg_rdata`` has no reset, is loaded only before ``reg_ack`` rises
       and is held while ``reg_ack`` is high.
     - Bench assertion that ``reg_rdata`` is stable while ``reg_ack`` is
       high, in run ``core_reset``.
   * - DR16
     - serious
     - An asynchronous core reset moves the result queue's read pointer
       while ``res_data`` is being loaded, so a mixture of two words can be
       taken as valid.
     - The result port takes ``core_rst_n`` through two ``core_clk`` flops
       and applies it synchronously, so the queue and ``res_valid`` change
       only on a clock edge.
     - Bench assertion that ``res_data`` is stable while ``res_valid`` is
       high and ``res_ready`` low, in run ``core_reset``.
   * - DR17
     - serious
     - A block of zeros (an idle front end with fe_clk running, or qshift 12 on small input) gives sum 0, the list stays at magnitude 0, and 0 x 8,192 >= threshold x 0 makes every pilot detect and every data hypothesis hit: 512 false hits a snapshot.
     - Detection and hit also need a sum that is not 0.
     - Sequencer unit test and model test with an all-zero block.
   * - DR18
     - serious
     - The 55% starting utilization cannot be met. The cells of the frozen
       design after routing (1.021 mm2) and the 14 SRAMs (3.446 mm2) ask for
       a core of about 2,820 x 1,880 um, but no wire crosses an SRAM below
       met5, and ten macros use both ports, so each needs a channel on its
       north and south faces. Their widths add up to 8,295 um, so at that
       outline one tier holds four 32x512 macros 17.5 um apart. Three
       arrangements there (r27 to r29) left 30 to 39% of the die over the
       router's capacity, and at 3,200 x 2,133 um 4% still was (r30).
     - Releases 1.0 to 1.2: the outline is 3,300 x 2,200 um (die 3,320.28 x
       2,222.24 um), the least tried that routes (r31), with three tiers of
       macros and logic bands between them. Release 1.3: the channel plan's
       least outline, 3,060 x 2,040 um (die 3,080.62 x 2,061.76 um), with the
       ping-pong in the north row. The miss stands as an open item at 37.2%
       of the core less the macros after placement (27.2% on release 1.2).
     - Run records r27 to r31, r63 to r75 and r81; floorplan check in CI
       (utilization at the arrangement's outline, channels in front of
       every used port).
   * - DR19
     - minor
     - Stage 10 needs two Doppler products a cycle, so a lane with one complex multiplier would take 1,036 cycles there and miss 12,000 cycles at three lanes.
     - The plan states two complex multipliers a lane; the RTL has them.
     - Lane unit test (10,474 cycles); bench FIGURE hypothesis_cycles.
   * - DR20
     - minor
     - Lanes 1 and 2 could take hypotheses at the swap and reach stage 10 while lane 0 still writes the spectrum.
     - No hypothesis is issued before the spectrum is complete (plan, "Lane schedule").
     - Bench run workload (first hypothesis after each swap).
   * - DR21
     - minor
     - SAT_ENABLE changed during a search makes the sequencer search satellites whose chunk words were never built for that block.
     - The top keeps each half's SAT_ENABLE as the builder took it, and the search uses that copy.
     - Bench run regs (SAT_ENABLE written during a search).
   * - DR22
     - minor
     - Hits of a snapshot can leave after the halves swap, when TAG_LO and TAG_HI already show the next block, and reading the two words across a swap tears the tag.
     - TAG_HI carries the snapshot number, and the interface gives the read rule.
     - Bench run workload reads TAG_HI, TAG_LO, TAG_HI.
   * - DR23
     - minor
     - The interface did not state how long after the first sample's pin time the tag is taken.
     - Latency range stated in the interface.
     - Bench lag check (0 to 3.5 half chips accepted).
   * - DR24
     - minor
     - A segment that crosses the end of a code period can straddle a data-symbol edge, and the data correlation then drops to about 4% for about 1.25% of detections.
     - None now: the pilot still detects, and the next snapshot's segment starts about 512 chips later and does not cross, so the hit comes one snapshot later. A segment start that avoids the period end would change the cipher and builder.
     - Listed as open in the README.
   * - DR25
     - minor
     - At 1.0 LSB rms front-end noise the false-hit rate is near 1.5e-8 against the plan's 1e-8.
     - The plan states the 2 LSB rms input level that the default assumes and the 0x48 setting below it.
     - Model threshold study.
   * - DR26
     - minor
     - res_valid can stay high for three core_clk edges after core_rst_n falls.
     - The three-edge window is stated in the interface. Words that move in it are whole.
     - Bench run core_reset (res_data stable while res_valid is high).
   * - DR27
     - minor
     - KEY_COMMIT's outcome was undefined when a register-port reset interrupts it after it was performed, and when a commit and the cipher's key latch fall in one cycle.
     - The interface states both: after such a reset the host writes the four staged words and the commit again, and the commit counts first.
     - Register port unit test (commit and key use in one cycle).
   * - DR28
     - minor
     - reg_addr and reg_wdata are captured by core_clk flops, so the 9 ns port budget is not timed against reg_clk.
     - Changed: reg_clk flops take reg_we, reg_addr and reg_wdata at the edge that takes reg_req, so the 9 ns budget is timed against reg_clk; the core side captures that copy, held until the next request or three reg_clk edges after reg_req falls, under a bound of one core_clk period with a written reason in the constraints.
     - Early sign-off (constrained, exceptions); extra bench ace_reg_cmd_reset_tb (a register-port reset in the first cycles of a transfer); extra bench ace_reg_rerequest_tb (a request one or two reg_clk edges after the last one's fall, around both resets).
   * - DR29
     - minor
     - Lane 1's banks face band A with their write ports, which the floorplan gave to lane 2 alone, and about 130 nets pass around row 2.
     - Lane 1's write side is placed in band A, and the pair gap and central column are sized for the crossing.
     - Global-route congestion at placement.
   * - DR30
     - minor
     - Met4 stripes over the bands alone leave the central column and the east row 3 slot unfed, and IR from SRAM power alone understates the load.
     - Stripes over every standard-cell region; IR with the workload's logic power plus 8 mW a macro.
     - Sign-off ir and grid checks.
   * - DR31
     - minor
     - Stale figures: the size table, hypotheses a second and the length of a register transfer.
     - Figures corrected in the plan and interface.
     - Run record r01.
   * - DR32
     - minor
     - A reading of the interface against the RTL: the result port's clear
       comes from a reset synchronizer that asserts asynchronously, so when
       ``core_rst_n`` falls the clear reaches the D inputs of ``res_valid``
       and the queue pointers at any point of the cycle, and ``res_valid``
       can be metastable for one edge before it goes low.
     - Fixed. The clear comes from the two-flop ``core_clk`` synchronizer
       of the core reset, whose own asynchronous clear is tied off (DR33),
       so it asserts and releases only on a clock edge. In
       ``test_mode`` it comes from the pin, as every other reset does.
       ``res_valid`` is low from the third edge after the fall, and the
       interface allows the fourth for a fall that the first flop misses.
     - Bench assertion in every run that ``res_valid`` does not fall without
       a transfer at the first two edges after ``core_rst_n`` falls between
       edges, with a word waiting through such a fall in ``core_reset``.
       It fails on the former clear at the first edge. The check that
       ``res_valid`` is low from the fourth edge stays.
   * - DR33
     - serious
     - Three resets asserted within a cycle reached registers of another
       reset, which take the change at whichever edge it reaches each of
       them. ``fe_rst_n`` just before the edge of a block's last sample:
       the half-state registers take the sample and go FULL while the
       others take the discard, so no chunk is built, capture waits for
       that half forever and only a core reset recovers. ``core_rst_n``
       just before a push: the queue's entries keep an older word while its
       pointers take the push, and the host takes the older word as valid.
       ``reg_rst_n`` in the access cycle of a KEY_COMMIT: the staged valid
       bits clear while the key is not loaded and no key_error is set.
     - The ``core_clk`` logic takes all three resets as levels through
       two-flop ``core_clk`` synchronizers, so each acts right after an
       edge. The sample register takes ``fe_rst_n`` through a ``fe_clk``
       synchronizer, the FIFO's pointers are cleared by the core reset
       alone and the read side drains the entries, and the gate of
       ``reg_rdata`` is opened by flops without a reset (plan, Resets). The
       interface gives the edges at which each reset acts.
     - ``make reset-edges``: the testbench's ``fe_reset``, ``core_reset``,
       ``reg_reset`` and ``resets_min`` runs under monitors that fail where
       a signal that a reset changes reaches logic of another reset between
       edges. All four runs fail on the former RTL and pass now. Register
       port and FIFO unit tests (``make unit-tests``). Whole sign-off of
       the changed RTL: r95 (release 1.4).

The plan for release 1.3, which recovers the outline toward the
specification's (plan, "Floorplan"), was read the same way against the
requirements and release 1.2, and added R6 to R10.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R6
     - serious
     - The draft sized the outline by the tier gaps alone. With the
       ping-pong in the middle band, its column stacks 1,685 um of macros,
       and with the bands at fixed shares its two channels fall from 103.7
       um at 3,300 um to 35.7 um at 3,000 um. At 2,820 x 1,880 um the 436 um
       middle band no longer holds the 446.5 um ping-pong.
     - The channel plan sizes both directions from demand. The ping-pong
       leaves the middle band for the north row, so no column stacks more
       than the north row and two tiers.
     - Runs r63 to r81: r65 keeps the ping-pong in the band with channels
       from demand (3,224 x 2,149 um), r66 to r81 move it (3,060 x 2,040
       um). The smaller outline routes, closes and is release 1.3 (r81).
   * - R7
     - serious
     - "10% spare in every channel" counted per global-route cell fails at
       every outline up to 3,602 um at the SRAM pin faces, and counted per
       band it passed where the router overflowed.
     - Crossings of cut lines through each band and gap, against met2 to
       met4 less the stripes, with 10% spare at each cut. Pin-face access
       is left to the flow's global route.
     - ``make channel-cuts`` and its counts on r62 to r66 (run record r63
       to r75).
   * - R8
     - serious
     - The draft calibrated demand from a global route of r28 that never
       ran. r27 to r30 had only the 20% holdback estimate, whose use after
       overflow counts detours and unrouted nets.
     - Demand counted from net crossings on the placements of r62 and of
       r28's arrangement, checked against one flow global route of r28's
       arrangement with congestion allowed and reported.
     - Run r63 (r28's arrangement placed again, global route 60,717 tracks
       over), and r62's global route within 1% of its counts.
   * - R9
     - serious
     - The acceptance gate re-read only the core_clk insertion, while r62
       meets core_clk skew with 0.079 ns to spare and sign-off reads about
       0.2 ns more skew and less setup than the repair stage.
     - Screen at skew 0.39 ns, insertion 4.12 ns and setup +0.15 ns on the
       repair stage's extraction. A candidate counts only where sign-off's
       clocks, slack and electrical groups pass and every clock target and
       the capture table hold on sign-off's extraction.
     - The screen and sign-off's groups on r65, r74 to r78 and r80 (run
       records r63 to r75 and r76 to r80). r80 is the first counted: its
       clocks, slack and electrical groups pass, and every clock target and
       the capture table hold on sign-off's extraction; its screen missed
       the skew by 0.007 ns (0.397 ns). Release 1.3 (r81) is its layout
       byte for byte.
   * - R10
     - serious
     - The IR check's supply feed points in the sign-off configuration are
       r62's die edges (x = 0.8 and 3,319.48 um), which ``make signoff``
       does not regenerate, so on a smaller die the east points lie outside
       it.
     - ``make supply-points`` on the chosen outline's final layout,
       committed with the arrangement before the release run.
     - ``make supply-points`` on r77's final layout (the chosen outline),
       committed in 9249608 before the release run: east points at
       x = 3,079.82 um. Sign-off's IR check on r81 passed at 0.650% on VDD
       and 0.606% on VSS.

The readers also worked through these and found them sound: decimation to
10.23 MSa/s and two samples a chip, Doppler as a spectrum index shift with
words k and k+512 in different macros, two reads and two writes a cycle in
the lane banks, 8,192 chips filling one 256 x 32 macro, the 10,520-cycle
hypothesis at ``LANES`` = 2, the ``fe_clk`` capture window, the half-cycle
SRAM read, the feedthrough split of 5.75, 11.85 and 5.75 ns, static IR drop
near 10 mV against 54 mV with met5 fed from both edges, and the cell and
macro counts at 1, 2 and 3 lanes.
