=====================================================
r20: the detailed router within a 48 GiB machine
=====================================================

On a machine of 15 cores and 47 GiB with no swap, ``make signoff`` at
commit e5501fe stopped before the detailed route: its memory check asked
for 50 GiB of free memory and swap, and 46 GiB were free. This run finds
where the router's memory goes, changes the detailed route stage so that it
needs about two thirds of it, and runs ``make signoff`` from an empty build
folder on such a machine with no swap file. Every figure here is from the
stage logs, the router's own reports (DRT-0267) or a sample of the resident
sets every 30 seconds (scratch, not committed).

Where the router's memory goes
==============================

Read in the detailed router's source (OpenROAD's public repository, a
version newer than the installed 26Q2; FlexDR.cpp and FlexDR_maze.cpp):
each pass builds one worker per clip of the die, in four interleaved sets,
and runs each set in batches of up to 1,024 workers (BATCHSIZE). A worker
keeps its design-rule checker, which holds every shape within 2 um
(MTSAFEDIST) of its box, until the last worker of its batch is done. The
global route's gcell grid here has 859 by 220 lines (0.57 um), so the
router's clip of 7 gcells is 4.0 um wide and each checker covers 8 um, four
times the clip's area. The die holds 123 by 32 clips, 984 to a set, so each
batch is a whole set, a quarter of the die, with checker data for the
whole die's area. That is consistent with the memory rising through the
first quarter of the first pass and staying there (run r08), with the
thread count not mattering (run r05), and with fill and the allocator
changing little (run r08). It was not traced inside the installed build.

Two scratch runs of the router's first pass on this run's global route
database (14 threads each, side by side on the 15 cores until the first
was stopped; the stage's setup and fill, then one pass):

================================  ==========================================
Run                               Resident set (GB)
================================  ==========================================
router's own pass (clip 7)        3.0 after pin access; 16.9 at 10% of the
                                  workers, 22.4 a minute later, still rising
                                  when stopped at 23.5
single step on clips of 14        15.0 at 10%, 23.1 at 20%, 19.2 after its
                                  first set's batch, 23.6 at 30%; 23.8 at
                                  most when stopped
================================  ==========================================

At clips of 14 gcells (8 um) each checker covers 12 um, 2.25 times the
clip's area, and a set still makes one batch, so a batch holds about half
the checker data. r19's route with the router's own schedule peaked at
47.7 GB with up to 12 GB in a swap file.

The change
==========

flow/detail_route.tcl (commit f3e9295) runs the router as single steps
(``detailed_route -single_step_dr``, then ``drt::step_dr`` per pass and
``drt::step_end``) with the costs, offsets and ripup modes of the router's
own schedule for passes 0 to 14, except that the three passes that route
every net use clips of 14 gcells (offsets 0, -4 and -10 in place of 0, -2
and -5). The passes that repair markers build workers only where markers
lie and keep clips of 7. The router's own schedule would widen those clips
from pass 8 on after a pass that it finds congested; the steps keep them
at 7. The stage's memory check asks for 30 GiB (DROUTE_GIB). Every other
stage that runs the router keeps the router's own schedule and its check
of 50 GiB (ROUTER_GIB): the repair rounds and cleanup route, which are not
part of the flow, and the kit-update ECO's edit and cleanup routes, which
run only when there are banned cells (there are none); the edit stage now
checks only when it has nets to route.

The run
=======

``make signoff SIGNOFF_CORES=14 SIGNOFF_FLAGS=--record FLOW_THREADS=12``
on the global route database of ``make groute FLOW_THREADS=12`` from an
empty build folder at commit e5501fe (RTL of c1d412e; the stages up to
global route are the same at f3e9295), on the machine above with no swap.
Global route: overflow 0, setup +30.4 ps, hold +8.6 ps, as in r19.

Detailed route, markers after each pass and the router's peak:

==========  =====  ======================================  ========  ==========
Pass        Clip   Ripup                                   Markers   Peak (MB)
==========  =====  ======================================  ========  ==========
0           14     every net                               37,241    29,347
1           14     every net, offset -4                    7,713     31,975
2           14     every net, offset -10                   7,181     31,975
3           7      nets of markers                         256       38,357
4 to 7      7      nets of markers, offsets -1 to -4       24, 6,    38,357
                                                           6, 0
==========  =====  ======================================  ========  ==========

The route reached no marker after pass 7 in 2 h 52 min (pass 0 took
40 min, pass 1 53 min, pass 2 39 min, pass 3 28 min), where r19's route
with the router's own schedule left nine markers after pass 6 and r18's
reached none. Pass 0 on the wider clips left fewer markers than r19's
(54,132), and pass 2 more (5,424). The peak came in pass 3, the first pass
at clips of 7, which built workers wherever the 7,181 markers lay; the
resident set sampled every 30 s reached 37.4 GiB, and 9 GiB of the
machine stayed free. The stage's memory check, which asked for 30 GiB in
this run, asks for 40 from commit e87af7a.

Figures as the flow reports them (setup at SS, hold at FF):

==========================  ===========================================
Stage                       Figures
==========================  ===========================================
detailed route              no marker (drc.rpt empty), antenna report
                            empty; the stage's own report after its
                            extraction: setup +124.6 ps, hold -48.0 ps
                            (not the extraction that the swap stage
                            judges by; not looked into)
swap                        on the extracted routed wires: setup
                            -13.9 ps, hold +2.1 ps; 14 endpoints under
                            20 ps, 102 cells to SLVT; setup +25.4 ps,
                            hold +2.1 ps
hold                        14 endpoints under the 6 ps margin, 7
                            buffers replaced by their slower twins; setup
                            +25.4 ps, hold +3.1 ps, 9 endpoints still
                            under 6 ps, none under 0
final                       34,070 um2, 58% utilization
clock report (final)        core_clk skew 52.1 ps at SS and 42.3 ps at
                            FF (r18: 41.7 and 31.8), port registers
                            35.7 and 26.2 ps; RAM lead at FF 45.7 ps at
                            least (u_ptr1), the others 52.0 to 61.6 ps
                            (r18: 35.3 at least)
==========================  ===========================================

A mistake of this session cost the detailed route database. After the
final stage, while ``make signoff`` went on to its sign-off part, a
comment in flow/detail_route.tcl was edited (commit e87af7a, comment only).
The sign-off part's own make found the stage's inputs changed and started
the detailed route again, which first removed the stage's database; it
was stopped after two minutes. The route's log was kept from the make's
output. Since the later stages' databases stood and every stage's inputs
matched their sums (``sha256sum -c`` on each), ``make -t final`` marked the
chain up to date, which left an empty file in place of the detailed route
database, and ``make signoff`` with the same settings was started again
from its sign-off part. A later change to a stage's inputs rebuilds from
that stage as usual; the swap stage would need the route run again.

Sign-off
========

The sign-off part of ``make signoff`` (the frozen design's own checks,
clock report and sign-off run beside the kit-update ECO and its checks and
sign-off run, 7 cores each) was ended unfinished by the session's stop. ``make clock-report`` failed as the clock report above says
(skew 52.1 ps at SS and 42.3 ps at FF, port registers 35.7 ps at SS). The
frozen design's sign-off run had reported, after 1,181 s: PASS for size,
design, placement, structure, bench, grid, coverage, crossings, equiv, lvs,
macros, parasitics, corners, power, slack, ir and gatesim, and FAIL for
electrical, with 80 pins over the 320 ps slew limit at SS and TT and 104 at
FF in both modes (worst g_lane[2].u_lane.cell_12715/B, 407.5 ps at SS and
425.1 ps at FF). The swap stage's slew repair left these; why is in
r21_slew_repair.rst. The routing, DRC and clock checks, the ECO and its
views had not reported. This run is not signed off.
