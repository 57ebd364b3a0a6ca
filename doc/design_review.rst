====================
Design review table
====================

The plan was reviewed twice before the RTL was written, each time by readers
who had only the requirements and the plan. The two changes of revision B0
were reviewed the same way before their design, against A0's plan, RTL and
layout, and so were the floorplan plans of revisions C0 and E0. Each finding below was worked
through a concrete case. The fix is in the design plan and the interface
description, and the last column names the run or check that covers it. A
bench run is named by its plusargs (``test=NAME``).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An 8-bit offset taken at a guide of zero overflows at an ordinary bright
       edge. Fifteen pixels at guide 180 and weight 255 and ten at guide 240
       and weight 0, with eps 100, give a slope of -3.81 and an offset of 930.
     - serious
     - The offset is referred to the guide's mid-scale and the slope is
       clamped to -2 to +1.94. Slope and offset share the 16-bit word as 6 and
       10 bits.
     - model error report on the test scenes; ``test=slope_clamp``
   * - DR-2
     - A commit written in vertical blanking lands a frame late, because the
       root gate is closed and the commit synchronizer only starts after the
       next frame's first pixel. The reset synchronizer has the same fault.
     - serious
     - Pixel input, idle counter, frame control, reset synchronizer and commit
       handshake are never gated, and the core stages a commit while idle.
     - ``test=commit_idle``
   * - DR-3
     - With a toggle handshake, a register-bank reset after one commit returns
       the toggle to 0, which the core takes as a new commit of the defaults.
     - serious
     - A four-phase level handshake. A bank reset cancels only a commit that
       has not been requested and never changes the core's copy.
     - ``test=bank_reset``
   * - DR-4
     - One lost ``in_eof`` stops the output, because every later frame start
       meets an open frame and is dropped.
     - serious
     - A frame also ends at ``FRAME_LINES`` lines, and an ``in_sof`` inside an
       open frame ends it with an error and starts its flush.
     - ``test=framing``
   * - DR-5
     - Exposure-delay reads and writes meet on one macro in one clock, at every
       word for a lag of 0 mod 4 columns and three times a line at 18 clocks
       of blanking.
     - serious
     - Each stream uses the store every other clock, and a write that meets a
       read waits one clock in a holding register.
     - ``test=blanking`` (16, 17, 18 and 120 clocks); RTL assertion in the
       exposure delay
   * - DR-6
     - The middle macro row, 2,922 um as first drawn, is wider than the core
       that 54% gives for a cell area of 0.70 mm2 or less.
     - serious
     - Gaps cut to 60 and 200 um (2,760 um), and the outline comes from the
       routed cell area at RTL freeze.
     - floorplan check in CI on every placed run; ``make outline-check``
       on the final layout
   * - DR-7
     - One full spare group in every 100 um square costs 3 to 6% of cell area,
       against the 2% target.
     - serious
     - Two tiers, a small set in every square and full groups on a 200 um
       grid and in the register bank. The groups meant for the B0 clock gates
       were not placed (see B0-6).
     - ``make spare-check`` on the final layout (share of cell area and a
       small set in every square with logic)
   * - DR-8
     - With 20 clocks of blanking, rows 956 to 959 leave up to 16 clocks early,
       because the flush lines ran at 1,296 clocks.
     - moderate
     - Flush lines run at the line period measured on the frame.
     - latency check on every pixel in every run; ``test=blanking``
   * - DR-9
     - Throughput over a whole multi-frame run falls to 0.9856 with the
       shortest frame gap.
     - moderate
     - The figure is taken over each frame's own first to last output pixel,
       at 16 clocks of blanking, as the smallest over frames.
     - ``test=workload`` (``FIGURE pixels_per_clock``)
   * - DR-10
     - A one-clock event crossing to ``hclk`` through a plain synchronizer is
       missed 38% of the time.
     - moderate
     - Each event is held in a pending flag and sent by a level handshake.
     - ``test=events``
   * - DR-11
     - In scan shift a 0 shifted into the reset synchronizer resets the core
       and clears the ``clk`` chains.
     - moderate
     - With ``test_mode`` at 1 the core reset comes from ``rst_n`` directly.
     - ``make scan-shift-sim``, which shifts a 0 through the reset
       synchronizer on every chain
   * - DR-12
     - The four flush lines keep the block busy for about 5,200 clocks after
       the last input pixel, so idle power 64 clocks after that pixel is near
       full load.
     - moderate
     - The idle window counts from the last pixel slot, flush lines included.
     - workload run's window figures; ``make idle-power`` (does not run
       yet, see the README)
   * - DR-13
     - B0's spare flip-flops on the nearest leaf may sit behind a gated branch,
       so the sticky bit is never synchronized or cleared.
     - moderate
     - ``clk`` spares on the frame-control leaf, ``hclk`` spares on the
       ungated status-synchronizer leaf.
     - ``make spare-check`` names the leaves of B0's spare flip-flops; the
       B0 trial is not built yet

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - A blend of ``q = a*I + b`` with an offset referred to mid-scale is off
       by 128 times the slope. At a slope of 1 and a guide of 200 it gives 328
       for 200.
     - serious
     - The blend refers the guide to the same mid-scale,
       ``q = SA*(I - M) + SB``, and the model is compared with a plain
       floating-point guided filter.
     - model error report; ``test=scenes``
   * - SR-2
     - With 120 clocks of blanking the root gate closes between lines and in
       the flush, so the flush never ends and every second frame is lost.
     - serious
     - Frame control, its line-period counter and flush timer are never gated,
       and the flush timer opens the root gate ahead of each flush line.
     - ``test=blanking`` (120 clocks)
   * - SR-3
     - A register-bank reset while the request is being synchronized changes
       the held data under the core, which stages a mix of committed and
       default bits.
     - serious
     - Hand-over registers have no reset and change only while request and
       acknowledge are both low, so a requested commit is taken whole.
     - ``test=bank_reset``
   * - SR-4
     - After a core reset the core reloads the live registers with no
       handshake, so it can catch a half-written setup or a changing field.
     - serious
     - The bank sends the last committed set (or the defaults) again through
       the handshake, and the core accepts no frame until it is staged.
     - ``test=resets``
   * - SR-5
     - A reset of either domain alone after an odd number of toggled events
       makes the other side see a false event.
     - moderate
     - Events use a level handshake that rests at 0 on both sides.
     - ``test=resets``

Review of revision B0
=====================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B0-1
     - The coefficient unit's stage valid bits, its incoming valid and its
       clamp pipeline are not in A0's netlist, because nothing at the top
       reads them. An enable built on them needs 19 new flip-flops, and a
       patch that names them can never be proven equal to the B0 netlist.
     - serious
     - Both gates are enabled by frame control's idle counter below 48, so
       they stop once a line has left both units. The patch names only
       registers that A0's netlist kept.
     - B0 mode of the gate-activity check; B0 equivalence and RTL checks
   * - B0-2
     - The second pass has no stage valid bits. Gated on the coefficient
       valid it never opens, and 6,026 of 6,400 pixels are wrong. An enable
       that leaves out its own output valid holds ``out_valid`` low while
       pixels change.
     - serious
     - As B0-1. The idle counter covers the step delay line and the output
       register.
     - B0 bench, all runs, 16 and 120 clocks of blanking
   * - B0-3
     - ``slope_clamp_sel`` is not qualified by a valid and holds its last
       value whenever the coefficient clock stops, so bit 8 reads 1 after
       ``rst_n`` with no frame and a new frame starts with the bit set.
     - serious
     - The set is qualified by the step delay's pixel bit at stage 22 and by
       the centre-row flag, captured into a spare flip-flop at the line
       start of stage 16. An RTL assertion compares the pair with the A0
       qualifier on every clock.
     - ``test=slope_clamp``, ``test=resets``, ``test=tiny_frames`` in the
       B0 bench
   * - B0-4
     - The top-level ``frame_start`` fires on dropped frame starts, so a
       clamped frame can read 0.
     - moderate
     - The clear is ``accept_q``, an accepted frame start.
     - ``test=framing`` in the B0 bench
   * - B0-5
     - A bit cleared at the next frame start can be read, with the whole
       frame's result, only from ``out_eof`` to the next accepted ``in_sof``:
       12 ``clk`` cycles (about 0.11 us) at the shortest vertical blanking.
       A monitor that polls then misses a frame's clamps, or reads those of
       a frame still running.
     - serious
     - None in B0, since the requirement asks for a clear at frame start. The
       interface description states the read window, which grows by one
       cycle for each further clock of vertical blanking: a 1280x960 stream
       at 60 frames/s leaves about 4.9 ms. A monitor reads the bit only in a
       stream whose vertical blanking exceeds the shortest by its polling
       interval.
     - interface description, Revision B0
   * - B0-6
     - The spare groups planned beside the coefficient and second-pass clock
       gates were never placed, because their search pattern missed the
       gates' names.
     - minor
     - The plan now states what was placed. B0 uses small-set cells there.
     - spare report of the B0 ECO
   * - B0-7
     - Resets of one domain with bit 8 set contradict the interface text:
       ``rst_n`` alone clears it, and after ``hresetn`` alone the first read
       returns 0 and the next 1.
     - minor
     - Both outcomes are stated in the interface description.
     - ``test=resets`` in the B0 bench

Revision C0 plan review
=======================

The reviewer had the requirements and the plan's Revision C0 section, A0's
routed layout and logs, and counted routed wires every 10 um along both
channels and through each gap of the middle row. The outline figures, the
track capacities per micron, the gap sizing and the pin ranges checked out.
The fixes below were made before the first C0 floorplan run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C0-1
     - The channels were sized on cuts that are not the busiest. A0's
       busiest cuts carry 560 nets in the north channel (x = 1,130 um) and
       377 in the south (x = 2,200 um), so the north channel would have been
       55% full (Metal3 alone 81%), and A0's only overflow edges and its
       tightest area lie at those spots.
     - medium
     - Both channels at half capacity need 624 um, and the first outline had
       608 um. The centre gap went from 164 to 100 um (113 nets at 45% of
       its tracks) and the height to the channels: 385.6 um north and
       264.5 um south, both 48% at the A0 counts.
     - C0 global route at placement and routing (r18)
   * - C0-2
     - The plan described pair sums of facing line buffers. The RTL cuts
       each 64-bit capture row to 32 bits and sends all four rows and the new
       pixel through five 5:1 row selects, so both buffer pairs meet in one
       crossbar, and the 1,250 um cut lies inside the products.
     - medium
     - The plan describes the crossbar and sizes the north channel on its
       busiest cut (C0-1).
     - C0 global route (r18)
   * - C0-3
     - The plan said a row more would still fit. At the first outline a row
       added 10,081 um2 against 4,769 um2 left.
     - medium
     - The plan states that no row fits and that a channel can only grow at
       the other's cost. The new outline leaves 1,747 um2.
     - outline check on C0 (``make c0-outline-check``)
   * - C0-4
     - Spares follow the logic's footprint, which shrinks from 2.74 to
       1.76 mm2 of rows, so A0's tiers would give about 1.4 to 2.0% of the
       cell area against the 2% target.
     - medium
     - Full groups are added in the densest 100 um squares until spares
       reach 2.15% at placement, and the spare check fails below 2%.
     - ``make c0-spare-check``
   * - C0-5
     - The clock root's farthest macro was misstated (1,823 um); exposure
       delay 0 ties with first-pass buffer 2.
     - low
     - Both corner macros are named, with distances taken from the new
       floorplan (1,838 and 1,713 um).
     - clock insertion check on C0 (``make own-checks-c0``)
   * - C0-6
     - The gap table named the wrong nets: the second-pass gap carries the
       coefficient unit's own pipeline, which straddles the middle row, and
       the east end's three nets are its slope bits, which must use that
       gap once the row is flush east (25 of 50 tracks).
     - low
     - Labels corrected; the 20 um gap is sized for 25 nets.
     - C0 global route (r18)
   * - C0-7
     - The south channel was given as 268.3 um (71 rows) where the settings
       had 268.26 um, and the north rows for cells were undercounted
       (1,115,079 um2, not 1,084,000).
     - low
     - Figures taken from the floorplan's own rows in the new outline.
     - ``make c0-check-floorplan``


Revision D0 plan review
=======================

The reviewer had the requirements, the revision's requirements and the
plan's Revision D0 section, and worked the read and write schedule through
blanking of 16 to 19 and 120 clocks, flush lines, the first line of a frame,
held writes of the exposure delay and the clock-gate windows. The capture
edges, the parity of reads and writes in every buffer, the gate windows,
the retimed paths and the 8.40 ns budget checked out. A second reader took the section's clock tree and hold part
against C0's per-sink clock arrivals (r23). The fixes below were made before
the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D0-1
     - The section had the exposure delay written straight from the first
       pass's capture row at ``t+8``, when the row already holds word
       ``w+1``, so word 1 of every line would land at address 0.
     - high
     - The first pass loads its write word register at ``t+7``, the last
       edge at which the row holds word ``w``, and the exposure delay writes
       from that register at ``t+8``. The section now says so.
     - the locked testbench at 8.0 ns, every pixel bit-exact (r24)
   * - D0-2
     - The assertion that the captured word equals the macro's output in the
       clock after the read could fail only on a read in that clock, which
       another assertion already flags, and the timing views give the
       output arc on every edge, writes included.
     - medium
     - The condition now rests on the macro's datasheet (Timing Diagrams),
       given no read and no write-through in that clock, each asserted. The
       section states that no simulation checks the silicon.
     - wrapper assertions in every bench run; ``make sram-read-selftest``
   * - D0-3
     - The section gave at least 19 clocks from a line's last read to the
       next line's first. With 16 clocks of blanking it is 18.
     - low
     - Corrected to 18.
     - the read-after-read assertion in every bench run
   * - D0-4
     - The section kept the SRAM clocks' lead for the reads' sake, but with
       two clocks a read gains 7.5 ns and the lead no longer matters, while
       it costs the now tightest SRAM inputs 0.42 ns, so the tree builder
       may drop it. Nothing in D0 keeps it.
     - medium
     - The read reason is dropped. The SRAM inputs' hold is planned for no
       lead, and the tree stage records the ten SRAM clock arrivals and the
       hold cells against C0's.
     - D0's tree stage and sign-off hold at the fast corner (r25)
   * - D0-5
     - The hold argument used the slow corner's lead of 0.23 to 0.33 ns,
       where hold is checked at the fast corner with about 0.09 ns of lead
       after the common-path credit.
     - low
     - The fast-corner figures are given.
     - sign-off hold at the fast corner
   * - D0-6
     - "D0's hold margins are C0's" fails for the first pass's read enable,
       which now starts on the ungated branch about 0.1 ns later relative to
       the macro clock, and for the 124 new write-stage flip-flops.
     - low
     - Both are budgeted as new hold ends with the flow's 0.1 ns margin.
     - sign-off hold at the fast corner
   * - D0-7
     - The own clock check would read C0 on the placement estimate (0.546
       ns) and D0 on the routed extraction, so the two revisions' skews
       could not be compared and pass or fail would hang on the reading.
     - medium
     - Every revision is read both ways in release 1.2, and figures are
       compared only in the same reading.
     - the own clock checks of C0 and D0 in the whole run

Revision E0 plan review
=======================

The reviewer had the requirements, the revision's targets and the plan's
Revision E0 section, with the kit's LEFs, C0's floorplan DEF and the bus
count script to recount from. It worked a first-pass buffer's bus through
its channel, the pixel path from the north pins, the output path to the
south pins, the farthest clock sink, the IR path from a TopMetal1 strap and
a spare square in each corner, and recomputed the die, the macro places,
the pin counts and the track rates. It ran no router, timer or drop
analysis. The die, aspect, macro places, pin counts, track rates, bus
counts, the pixel and output paths and the spare squares checked out. The
section was first written after E0's first layout (r29) had been routed,
and the fixes below went into the second (r30).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E0-1
     - The channel supply left out the grid's stacks under the TopMetal1
       straps, which take 3 of 18 tracks on Metal3 and on Metal5 every 7.56
       um. At the strap column 19.6 um inside the north channel's mouth the
       supply is 478 tracks, and the 248 nets of two first-pass buffers
       fill 52%, over the half-supply rule. The middle channel is the same.
     - medium
     - Supply counted at the strap columns (2.47 tracks per micron). The
       north and middle channels take 10 um each from the south one: 203.6
       um (49%) and 173.6 um (21%).
     - r30's global route and congestion map
   * - E0-2
     - The spine's upper count, "357 at most", left out the sums to the
       coefficient unit (72) and the centre word (50), which also leave the
       first pass downwards: 409 nets.
     - low
     - The table gives 409 (42% of the spine at a strap column).
     - r30's congestion map
   * - E0-3
     - The grid was given at 100.8 um, but the straps stand 104.88 um apart
       on the TopMetal1 tracks, and the rails at the channels' east ends
       are 83.5 um from the last ``VDD`` strap, not the 77 um named as the
       worst.
     - low
     - Pitch and worst rail distance corrected.
     - sign-off IR drop on r30's layout (r31)
   * - E0-4
     - The scan ports had no reason of the chains' own: the register bank's
       two ``hclk`` chains lie about 2.6 mm from the south pins.
     - low
     - The ``hclk`` chains' ports moved to the west edge beside the register
       bank. The ``clk`` chains' ports stay at the south with the reason
       written.
     - the own pin check and scan shift check (r30)
   * - E0-5
     - Arrangement 1 took two wide macros as 1,579 um. They take 1,569 um
       and leave 60.16 um, so its shares are 62% and 78%.
     - low
     - Corrected; the rejection stands.
     - -
   * - E0-6
     - The specification's utilization of about 54% was not addressed. The
       66.6% counts the macros, and the cells fill 39.5% of the rows.
     - low
     - Both readings are given, and the die goal replaces the 54% as in C0.
     - the own outline check
   * - E0-7
     - The places of frame control and of the coefficient and second-pass
       clock gates, whose enables frame control drives, were not given, so
       neither the enable wire nor the spare groups at the gates could be
       checked on paper.
     - low
     - Their places are given from the layout, and the spare check measures
       each group's distance from its gate.
     - the own spare check and sign-off clock-gating checks (r30)
   * - E0-8
     - Found by r30's global route, not by this review. The spine's supply
       was counted across its whole width, but the wires between the north
       and middle channels take the shortest way, down the halo beside the
       wide stack, and the count set no bound there: r30 ended 13 tracks
       over the adjusted capacity at buffer 1's corner.
     - medium
     - Rail stacks of two cut columns under the straps, a strip west of the
       halo with no rows, and 30% density beside buffer 1 (plan, The
       north-south corridor). The corridor keeps within its capacity; 2
       tracks stay over in the east margin.
     - placement's estimate and the global route of r33, with the route
       stage's overflow limits
