========================================
r19: request window and dry-lane sharing
========================================

Commit 7c5cdc2 stopped a lane that catches up on its ring from holding the
other lanes' beats, by writing its staging ahead of its reads while anyone
else had reads open. That rule brought two faults, which commit c1d412e
mends. This run lays the repaired RTL out from an empty build folder with
the frozen outline, pins and macro placement.

The faults
==========

Bench run lane_catchup (new, case lane_catchup): a scan over leaves 20 to
43 whose every entry matches, beside one over 64 leaves that matches
nothing, with the record port stopped for 100, 300 or 1,000 cycles once
1,008 records of the first have left. From the 256th record after the stop
to the first scan's last record, the RTL of 7c5cdc2 gave at four lanes and
at three alike::

  latency 20 to 100:  33.1 to 33.3 records per 100 cycles, 171.2 to 171.6 cycles per 128 leaf beats
  latency 150, 200:   65.7, 128.2
  latency 250:        64.2, 131.1 to 131.2

against at least 63.6 and at most 132. After the stop the lane was more
than eight words behind its arrivals, and while the other lane had bursts
open its staging wrote every word before the lane could read one, so each
word cost the single macro port two cycles. The fill unit went on granting
the lane a burst every four cycles until it was 64 words behind, and the
lane stayed near that point at half a word per cycle. At latency 150 and
above the ring holds mostly beats in flight, so the lane never fell that
far behind.

Bench run lane_three (new, case lane_three) runs two sets of three scans
over 31 leaves of matching entries at latency 100. The second set (from
leaves 5, 5 and 8) gave 93.4 records per 100 cycles (bound 95) at both lane
counts, the first 96.8. Every ring was full, every word went through the
macro twice, and the port was busy in every cycle.

The fix
=======

* A lane asks for a burst only within a request window: what it could
  decode over one round trip of the read bus, plus eight words. It times one
  burst at a time from the cycle it asks for it to its first beat, counting
  the cycles in which it could have decoded (streaming, no entry waiting on
  a full record queue, words left in the page); while a burst is timed, the
  count so far can widen the window. The ring then holds little more than
  the beats in flight, so a lane seldom falls behind its staging, and after
  a record-port stop it asks again only when the beats will land as it
  catches up.
* The fill unit's port_shared is high while the descent has a node read
  requested or open, or another lane with bursts open has run dry (its next
  word has not arrived and its record queue is empty; a new register from
  each lane). Only then does a lane behind its staging write first.
  Otherwise it reads first and its beats wait, which costs nobody
  throughput, since the lanes behind them still have words or records.

The window alone (with the old port_shared) passed lane_catchup but left
the three-lane record phase at 92 and lane_three at 93.4 to 96.3, with the
lanes writing first in a quarter of their cycles. Reading first always
passed the record runs (98 to 100) but let a held lane stall the read bus
in lane_share at three lanes (136). With the window and the old
port_shared, limiting lanes 12 to 32 words behind to one burst in 16 cycles
left the lane_three-like runs at 90 to 92, and with the new port_shared,
counting each word in flight twice while the lane reads its ring left them
at 77 to 82. These were scratch copies of the RTL and of the bench's cases
at seed 1; only the committed form is in the tree.

The decode-rate assertion keeps its excuse for a staging write that takes
the port from a ring read while port_shared is high. Built without it, the
assertion fails in lane_catchup at latency 100 and in workload: after a
stop, beats already in flight land at up to one word per cycle while the
lane reads its ring, and the read bus cannot hold them while a lane that
ran dry waits behind them.

Figures (Verilator, seed 1) before and after, four lanes, then three:

======================================  ===============  ===============
Run and figure                          7c5cdc2          c1d412e
======================================  ===============  ===============
lane_catchup record_pct (worst)         33.1 / 33.1      64.2 / 64.2
lane_catchup cycles per leaf (worst)    171.6 / 171.6    131.1 / 131.1
lane_three, first and second set        96.8, 93.4       100.0, 100.0
  (same at three lanes)
lane_share, latency 100 and 250         128.0, 128.1     128.0, 128.2
lane_share at three lanes               128.0, 128.1     128.2, 128.2
workload record_pct (4 / 3 lanes)       100 / 96         99 / 99
stalls record_pct_after_stall           100 / 95         99 / 98
workload leaf_cycles (4 / 3)            128 / 128        128 / 128
lane_rate lane_record_pct (4 / 3)       65.6 / 65.6      65.6 / 65.6
======================================  ===============  ===============

The worst lane_catchup figures are at latency 250, where the read bus
itself gives 131.1 cycles per leaf with 125 bursts in flight; up to latency
200 the figures are 65.5 to 65.7 and 128.2 to 128.4.

``signoff run signoff/rse.toml --only lock,design,bench,coverage,mutants``
on c1d412e's files passed: bench 16 of 16, 27 of 30 and 19 of 20 mutants
caught, the same four survivors as on 7c5cdc2. The own target check passes
(port_shared monitor on the new rule: 485,093 checks low, 378,579 high, 0
wrong) and fails on scratch copies with the old fill rule and with a dry
flag that ignores the record queue. On lane 2's inverted read-address bit
it first failed only incidentally, since the window keeps a lane that reads
its ring far from a full ring at read latency 100. Commit 1fc2d3d adds a
phase at read latency 250 with the record port stopped in short spells,
where each lane reads its ring at the credit limit (253 to 255 words held),
and the check then fails on that survivor with 14 ring-credit faults and
the lane's assertion on held words. The four-state run passes (20,552
checks, 0 unknown).

The sign-off bench builds the RTL without its assertions. A scratch build
of the bench with Verilator's --assert passed every one of its twelve runs
at four lanes and at three with no assertion failing, and so did the
bench's random run on eight further seeds (3 to 10, cases written to a
scratch copy by model/gen_cases.py) at both lane counts.

Layout
======

``make groute FLOW_THREADS=12`` from an empty build folder at commit
c1d412e, with the frozen outline, pins and macro placement, then ``make
final eco FLOW_THREADS=12`` on the same folder. Figures as the flow reports
them (setup at SS, hold at FF), r18's in parentheses:

==========================  ===========================================
Stage                       Figures
==========================  ===========================================
synthesis                   118,343 cells, 29,225.7 um2 (116,664 and
                            29,074.1)
placement                   setup +28.1 ps, hold +11.4 ps (+29.1, +11.8)
clock tree                  setup +20.7 ps, hold +8.6 ps (+7.9, +7.3)
global route                overflow 0, 27.23% of tracks, 1,487,886 um
                            (0, 26.47%, 1,444,325); setup +30.4 ps, hold
                            +8.6 ps (+30.1, +5.7); 142,732 cells, 58%
                            (139,707, 57%); busiest tile 93%
detailed route              markers after each pass: 54,132, 7,918,
                            5,424, 238, 36, 23, 9 (2 h 32 min, peak
                            47.7 GB, up to 12 GB in the swap file);
                            r18: 53,043 to 0
swap                        on the extracted routed wires: setup
                            -14.1 ps, hold +2.2 ps (-18.6, -9.3); 15
                            endpoints under 20 ps, 122 cells to SLVT for
                            setup, 5 cells one flavour slower for hold,
                            130 in all; setup +21.5 ps, hold +3.5 ps
                            (+25.9, -1.6)
hold                        crashed (signal 11); on a scratch folder with
                            the script of a08ae02: 14 endpoints under the
                            6 ps margin, 9 buffers replaced by their slower
                            twins, the others refused where a via would
                            not fit; setup +21.5 ps, hold +3.5 ps, 8
                            endpoints still under 6 ps, none under 0
==========================  ===========================================

The router stops after its seventh pass (flow/detail_route.tcl), where r18
had reached no marker, and this time it left nine::

  violation type: Metal Spacing        net:VDD net:net19578                 M6 (159.23, 97.86)
  violation type: Metal Spacing        net:_008552_ net:VSS                 M3 (159.11, 103.12)
  violation type: Metal Spacing        net:_016223_ net:VDD                 M3 (159.26, 103.43)
  violation type: Metal Spacing        net:VDD net:net21476                 M4 (159.20, 103.42)
  violation type: Metal Spacing        net:VSS net:clknet_6_55__leaf_g_lane\[1\].lane_clk   M2 (302.84, 77.77)
  violation type: Lef58SpacingEndOfLine  net:_112522_ net:net20067          M2 (322.80, 111.15)
  violation type: Lef58EolKeepOut (3)  net:_112522_ net:net20067            M2 (322.80, 111.15 to 111.17)

(droute/drc.rpt, shortened). Four lie within 6 um of each other against
the supply straps near x = 159 um, and the others are single spots. The flow
goes on to the swap, hold and final stages with them, so the final database
of this run would fail sign-off's routing and DRC checks. The installed
router has no way to go on from a routed database, and a route of the
marker nets with every other net held left corner-spacing faults that the
router does not check against held nets (run r10). Commit 38d415b therefore
lets the router go on to pass 14 and stop once no marker is left. The
passes had gone 238, 36, 23 and 9, so a few more should clear the nine, at
a few minutes each, but the whole route must run again (about 2.5 hours).

The hold stage stopped on a crash of the tool::

  hold31217: a via of pin Y misses that pin of HB2xp67_ASAP7_75t_R
  Signal 11 received

right after it refused a twin, as it went on to the next endpoint's path.
The stage kept the timer's path objects of every short endpoint while it
searched again at the other corner and swapped cells, and such an object
can point to freed memory after either. A copy of the script with prints
after each step ran through on the same database, so the crash did not
repeat. Commit a08ae02 takes each path's instances when the path is found;
that script also ran through on a scratch folder, with the same nine twins
as the copy. The crash did not repeat in two runs, so the cause is inferred
from the script, not seen. The final stage, sign-off, the ECO and the views
were not run on r19, because its route must be run again.

Global route took 41 minutes from the start of synthesis. Its congestion
map (build/rse/groute/congestion.png, not committed) shows the same pattern
as r18's, with no tile above full on any layer, so detailed routing was
started on it.
