==========================================
r01: first synthesis and the choice of LANES
==========================================

The first full synthesis (flow/synth.tcl, Yosys with read_slang and ABC
against the ASAP7 SS libraries, commit df3d23a) gave these counts by unit.

=================  ======  ==========  =========
Unit               Cells   Flip-flops  Area um2
=================  ======  ==========  =========
lane (each of 4)   18,009  3,125       3,743
dispatch           6,681   2,004       1,030
fill               5,496   1,201       723
descent and cache  5,106   686         (with its six macros)
merge              4,625   815         575
register file      2,017   453         277
whole, LANES = 4   95,974  17,663      12,700 (cells)
whole, LANES = 3   78,454                9,000 (cells)
=================  ======  ==========  =========

A lane is about 2.6 times the plan's 7,000 cells, mostly its four-record queue
(about 4,900 cells) and its three 192-bit compares. Neither count is near the
plan's 50,000 placed instances, and three lanes come nearer.

With LANES = 3 the testbench then missed both throughput bounds::

    ERROR figures ... fill-bound phase: 153 cycles per leaf, the specification's bound is 132
    ERROR figures ... record-bound phase after stalls: 83 records per 100 cycles, the specification's bound is 95

A lane gets about two thirds of a word per cycle at three lanes. Once it is one
word behind, it can only read its single-port macro in cycles without a write,
about a third of the cycles, so its backlog grows until the fill unit throttles
it. At four lanes the write share is a half, so a lag does not grow. Two fixes
followed: the lane keeps its last eight arrived words in flip-flops and decodes
from them while writes go on, and it starts its right sibling before the last
entry of a page is decided.

=====================  ===========  =============  ==============
LANES = 3              leaf_cycles  record_pct     after stalls
=====================  ===========  =============  ==============
before                 153 (155)    82             83
after                  128 (128)    83             84
=====================  ===========  =============  ==============

The figure in parentheses is at a read latency of 250 cycles. The record-bound
phase still misses at three lanes: a lane held back by the record port fills
its ring, and then its writes and reads, about half a word per cycle each,
share the one macro port at full use. A cap on words in flight taken from the
lane's own consumption reached 93 in a trial that was not kept, and a staging
of 16 words gave the same as 8. LANES therefore stays at 4 (95 to 132 bounds
met, see r02), and one record per cycle at three lanes is an open item.

The eight-word staging costs about 4,300 cells and 620 flip-flops a lane, and
takes the design to 115,769 synthesized cells at LANES = 4.
