=============
Design review
=============

The plan was reviewed twice before design work, each time by readers who had
no part in it and who had only the requirements and the plan. They worked
concrete cases through it and reported the faults that they could show. The
first round covered ordinary operation, limits and errors, and budgets. The
second round found five further cases. The table keeps each failing case, its
severity, the fix now in the specification, and the test or run that covers
it. "Bench" names a run of the top-level testbench (``+test=NAME``).

Ordinary operation
==================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Four long scans start together. With round robin all four fills end
       within a few cycles of each other and each lane asks for its next leaf
       only then, so the bus idles for the read latency every round (about
       153 cycles a leaf at a latency of 100).
     - serious
     - The leaf buffer is a ring. A lane asks for its right sibling as soon as
       the header shows that it is needed, and bursts are issued against the
       ring's free words.
     - Bench workload (four scans in one cycle, latency 100, FIGURE
       leaf_cycles) and latency250.
   * - O2
     - 24-byte entries that all match. A lane that falls behind waits for its
       fill to end before it decodes, and the record port carries about 0.53
       records a cycle.
     - serious
     - A lane that is behind reads its macro in every cycle, ahead of the
       staging's writes, and the fill unit sends it beats only while its
       staging has room. Only a full record queue stops the lane's decode.
     - Bench workload (record-bound phase, FIGURE record_pct) and lane_rate
       (one scan alone, FIGURE lane_record_pct); own target check (lane alone
       on a record-bound scan, FIGURE record_lane_decode_rate); lane
       assertion of one word a cycle.
   * - O3
     - Two scans send records in turn, and without a stream ID the sink files
       one scan's records under the other.
     - serious
     - rec_tid carries the lane, and a lane keeps one scan until its status
       beat.
     - Bench monitor on every run: each rec_tid packet holds one tag.
   * - O4
     - A tree whose root is a leaf. The descent reads it as an inner node,
       the tag never matches, and it fetches forever.
     - serious
     - The root's level is a register. A root at level 0 goes straight to a
       lane.
     - Bench basic (one-leaf tree).
   * - O5
     - A start key whose prefix equals a separator lands one leaf left, and
       the lane's buffer stays busy until the whole skipped leaf has arrived.
     - minor
     - A lane that leaves a page early stops its bursts and drops the beats
       still owed.
     - Bench basic (equal prefixes, read beats counted per scan).

Limits, errors and mode changes
===============================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A stale root, a node whose header names another page, an error
       response, or a sibling link back to the same leaf makes the engine
       fetch forever.
     - serious
     - Every install checks page, level, format and responses. A failure
       leaves the slot invalid and ends the scan with an error. A sibling
       whose high key is not above the previous leaf's ends the scan.
     - Bench errors (one case per error code, each followed by a good scan).
   * - E2
     - The fetch of node P is served, the host rewrites P and invalidates
       while the data is in flight, and the install marks the old P valid.
     - serious
     - An invalidate marks the fetch in flight, which then never sets its
       valid bit.
     - Bench invalidate (an invalidate in each cycle of a node fetch, then a
       scan that only the new P satisfies).
   * - E3
     - With the engine idle its clock gates are closed, so a synchronous
       reset never reaches the valid bits or a lane's output valid.
     - serious
     - Each gate's enable is forced on while its domain's reset is asserted,
       and the descent's enable includes an invalidate.
     - Bench resets (reset of each domain while idle); four-state simulation
       after reset; gate-level runs from random starts.
   * - E4
     - A core reset between the acknowledge and the read-data capture on
       reg_clk clears the read-data register, so the read returns zero or a
       mix of bits.
     - serious
     - The read-data register has no reset and is loaded only when a request
       is served. Each reset lasts at least four reg_clk periods.
     - Bench resets (a core reset in each reg_clk cycle of a register read).
   * - E5
     - A record waits with rec_tready low when core_rst_n falls, rec_tvalid
       drops without a handshake, and the next scan joins the open packet.
     - serious
     - The command, record and read partners are reset with core_rst_n or are
       idle, and accepted tags are dropped without a status beat.
     - Bench resets (core reset in mid-traffic, then a command in the first
       cycle after the reset).

Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - A clock trunk with taps 100 to 270 um apart skews by 120 to 185 ps at
       SS, so hold needs thousands of buffers and the port registers at the
       two ends miss the port skew limit.
     - serious
     - One balanced tree over every register, with a skew budget of 30 ps at
       SS and FF.
     - Clock tree stage skew report (run r04, repeated
       exactly by run r05): 25.5 ps at SS and 26.6 ps at
       FF over 20,906 registers, port registers 23.6 and 22.6 ps, met on
       placement parasitics. On the routed block of run r06 (extracted) the
       spread is 56.9 ps at SS and 47.7 ps at FF (r07 report), so the budget is missed
       there and the tree needs balancing on routed parasitics. Sign-off's
       port skew check passes (27.2 ps at SS against 55.6).
   * - B2
     - Horizontal routing over upright lane macros that block M1 to M4 over
       84 of 101 um leaves M6 alone for about 1,410 wires at one cut.
     - serious
     - The descent exchanges only the start key's prefix and the first leaf
       page with the rest. The fill unit and the merge sit between the lane
       pairs, and every macro stands flush with the south edge, which leaves
       a continuous strip of rows along the north edge (see the second
       review's case 4 for why the leaf macros are not laid on their side).
     - Global route of runs r04 to r06: no overflow, 24.6% of tracks used, busiest
       4 x 4 gcell tile at 89% of its tracks (congestion map in run r04).
       Run r06 routed in detail with no open, short or marker at sign-off.
   * - B3
     - An SRAM clock lead of 70 ps at SS is about 38 ps at FF, so an SLVT
       flip-flop wired to an SRAM input has no hold margin.
     - minor
     - The lead is at least 45 ps at FF, and flip-flops that drive SRAM
       inputs are not SLVT.
     - RAM clock lead in the clock tree report of runs r04 and r05 (equal): 51.5 to 57.6 ps
       at FF on all ten RAMs (lane 3's buffer had 27 ps in run r03), and 47.6
       to 64.2 ps on the routed block of run r06. No SLVT cell is used.
       Sign-off timing of run r06: hold on the 1,380 RAM input pins is at
       least +32.9 ps at FF.
   * - B4
     - The node-beat bus from the fill unit to the first separator pair is
       about 230 um, not 170.
     - minor
     - One register stage in the cache cluster, and the length counted in the
       budget.
     - Node-install paths in the placed timing report. No node-install path
       is among the ten worst core_clk paths after global route in run r03,
       where the worst is inside lane 1 (-0.9 ps). Sign-off timing of run
       r06 (extracted, SS): the paths from the fill unit into the cache's
       beat registers have at least +314.9 ps of slack.
   * - B5
     - The unit table and the flip-flop count disagree.
     - minor
     - The figures are rederived and replaced by the first synthesis.
     - Cell and flip-flop counts of the first synthesis (run r01). The lane
       came out at about 2.6 times the plan's figure.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A node fetch lands between a writer's separator write and its pointer
       write, so it holds new separators with old pointers. A start key then
       selects the wrong child, every check passes, and the records of that
       child are lost with a success status.
     - serious
     - The node header carries an update version that writers make odd during
       an update. The header beat is read again after the last beat, and the
       node is fetched again unless both reads gave the same even version, up
       to four times before NODE_UNSTABLE.
     - Bench node-version case (an odd or changed version on the first read,
       then stable; and always odd).
   * - R2
     - Three lagging lanes each get one burst in eight cycles, which writes
       four words and leaves four cycles to read four, so the backlog never
       shrinks and the bus runs at 75%, 171 cycles a leaf.
     - serious
     - A lagging lane gets at most one burst in 16 cycles, so reads outnumber
       writes and the backlog drains. Each lane has a four-record queue, so a
       short merge conflict does not put it behind, and decodes from its last
       eight arrived words while writes go on.
     - Bench workload, latency250 and stalls. At LANES = 4 and at three
       lanes: 128 cycles a leaf, 100 records per 100 cycles (run r17).
   * - R3
     - Root page and level need two register writes many cycles apart, so a
       scan between them fetches the new root at the old level, or the old
       root at the new level, and ends with an error on a valid tree.
     - serious
     - A ROOT_LEVEL_STAGE write only stages the level, and the ROOT_PAGE
       write commits page and level in one core_clk cycle. The descent samples
       the pair when it starts.
     - Bench csr (root change while scans run).
   * - R4
     - The leaf macros laid on their side (rotated by 90 degrees) put the bit
       cells' fins and gates across the kit's direction. The abstract views
       pass placement, DRC and LVS, so the fault would show only when the real
       memory replaces the abstract after the floorplan is frozen.
     - serious
     - Macros use R0, R180, MX or MY only. All ten stand upright in facing
       pairs, flush with the south edge.
     - The project's floorplan check (macro orientation) in CI.
   * - R5
     - The plan did not say whether a core reset clears the roots. If it
       does, a write acknowledged during the reset is silently lost, and a
       scan afterwards starts at page 0.
     - minor
     - A core reset clears the whole register file, ENABLE included, so no
       scan starts until the user has rewritten the registers and set ENABLE.
     - Bench resets (core reset during a register write, then registers read
       back).

Changes after RTL freeze
========================

Each change to the frozen RTL was made for a failing test, which the table
names.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing test
     - Severity
     - Fix
     - Covered by
   * - F1
     - One scan alone over 24 full leaves of 24-byte entries that all match,
       read latency 60. The lane sent 28.2 records per 100 cycles against
       65.6 for one word a cycle (bench lane_rate), and decoded 0.43 words a
       cycle in the own target check. Its queue reservation counted every
       entry in flight as a record, and once past its staging the lane read
       only in cycles without a write, which a lone lane seldom has.
     - serious
     - An entry holds the lane's pipeline only when the record queue is full
       and not emptied. A lane behind its staging reads ahead of the
       staging's writes, and the fill unit sends it beats only while its
       staging has room.
     - Bench lane_rate (FIGURE lane_record_pct, bound 63.6, at latency 60 and
       200); own target check (FIGURE record_lane_decode_rate, bound 0.970).
   * - F2
     - A status beat held at the record port by rec_tready while STATUS is
       read. BUSY read 0 once the lane had handed the beat to the merge.
     - serious
     - BUSY also counts a beat held in the merge.
     - Bench csr (status beat held for 200 cycles, STATUS read).
   * - F3
     - One scan whose every entry matches, with the record port ready in 30%
       of the cycles, beside three that match nothing (bench lane_share). The
       read bus carried 128 leaf beats in 141 to 143 cycles at four lanes and
       in 185 at three. After F1, a lane behind its staging read in every
       cycle and left its beats at the head of the read data, which held up
       every other lane's beats too.
     - serious
     - While the descent or another lane has reads open, a lane's staging
       writes ahead of its reads once it holds three words, so its beats
       always fit. A word that lands as the lane's pipeline stops is kept in
       a register instead of being read again, and a held lane reads one
       word ahead, which gives back the port cycles that the record-bound
       phase at three lanes needs.
     - Bench lane_share (FIGURE lane_share_cycles, bound 132, at latency 100
       and 250, at four and three lanes); bench workload and stalls at three
       lanes (`make three-lanes`).
   * - F4
     - A record-bound scan beside a fill-bound one, with the record port
       stopped for 100 to 1,000 cycles (bench lane_catchup). At read
       latencies 20 to 100 the first scan sent 33.1 to 33.3 records per 100
       cycles after the stop and the read bus took 171 cycles per leaf. Three
       record-bound scans at latency 100 (bench lane_three, second set) gave
       93.4 records per 100 cycles. After F3, a lane behind its staging wrote
       every staged word before its reads while another lane had bursts
       open, so it decoded half a word per cycle, and with every ring full
       each cycle lost at a page change or a merge turn was lost for good.
     - serious
     - A lane asks for bursts only within a window of what it could decode
       in one round trip of the read bus plus eight words, so its ring holds
       little more than the beats in flight and it seldom falls behind its
       staging. A lane behind its staging writes first only while the
       descent has a node read open or another lane with bursts open has run
       dry with an empty record queue.
     - Bench lane_catchup (FIGURE lane_catchup_record_pct, bound 63.6, and
       FIGURE lane_catchup_cycles, bound 132, at latencies 20 to 250 after
       stops of 100, 300 and 1,000 cycles) and lane_three (FIGURE
       lane_three_record_pct and lane_three_record_pct_second, bound 95), at
       four and three lanes (`make three-lanes`); own target check of the
       shared-port flag.
