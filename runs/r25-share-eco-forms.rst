r25: forms of the share-limit fix on the spares
===============================================

The fix of DR-35 was mapped onto release 2.0's spares in several forms,
each time on the routed block that ``make final`` rebuilds from 86799fa
(byte for byte, the DEF's sha256 begins ``9c41218b``). Every trial ran the
ECO's three steps of ``eco/`` (rewire by query, route the changed nets
with every other wire held, finish from the routes spliced into the
patched DEF) in a scratch folder, which took about a minute, and read the
finishing step's timing
and limit reports at the slow and fast corners on extracted wires. The
trials ran at development states between commits 7be633b and 8df16a3.

Forms
-----

The first form armed the rise on a pick of a frame start beyond the share
reach limit s, taken from the scheduler's debit registers. Those stand
about 1,700 um from ringlet 0's limit stage and 700 to 1,000 um from
ringlet 1's, so each of the eight hop bits and the valid bit would have
needed two or three ``buf_4`` in a row. With one ``buf_4`` a cluster, that
form was not mapped. The pick was then taken a cycle earlier, from the
scheduler's run queue (``second_queue``) and the debit register's input,
which stand beside ringlet 0's limit stage and about 150 um from ringlet
1's.

That form needs an 8-bit compare of the run queue with s in each ringlet.
A chain of multiplexers, one stage a bit with an equality in front, took
15 cells a ringlet, and a tree of multiplexers 19. Ringlet 0's spares
held it. Ringlet 1's share registers have drive-1 outputs, and the nearest
cluster (``intake_c13``) stands about 130 um from them and 155 um from the
limit stage's other nets, so most of the compare had to stand in clusters
200 to 400 um away. The first review of the fix also found that this form
could hold a cleared point's queues at half the limit without end (DR-47),
so the rule gained a second count that arms the rise on its own, and then
the arming moved to the limit stage's own accepts beyond s, which need no
compare at all. A second review found that an accept arms the rise in the
very refill openings of DR-35 whenever the queues behind the point are
below their share (DR-51), and the release form drops the arming: the
share reach limit rises after 512 cycles, with the count's ninth bit on a
spare register.

The accept form and the release form need the count's last cycle. Taken from the load enable
of the share registers, whose driver in ringlet 1 has drive 1 and stands
about 155 um from ``intake_c13``, it missed the slew limit on that net. A
``buf_4`` tap at the cluster did not cure it, since the wire to the tap is
as long. Rebuilt from the rise select and the reach select, which have
drive 2, it met every limit.

======================================  =========  ==========  ===========  ====================
Form                                    Setup      Hold        Slew misses  Nets rerouted
======================================  =========  ==========  ===========  ====================
Release 2.0, flow's final report        +0.769     +0.059      0            
Pick, compare chain, first mapping      +0.361     +0.064      172          116
Pick, chain, mapped by driver reach     -0.793     +0.065      78           129
Pick, compare tree                      +0.759     +0.064      76           
Accept, last cycle from load enable     +0.769     +0.059      4            30
Accept, as above with a tap             +0.769     +0.059      3            
Accept, last cycle from the selects     +0.770     +0.059      0            45
512 cycles, ninth bit (release form)    +0.769     +0.059      0            34
======================================  =========  ==========  ===========  ====================

Slack is in ns, from the flow's own timer at the slow and fast corners,
which read release 2.0 within a few ps of sign-off. Empty cells were not
noted. The worst slew misses of the pick forms were 2.7 ns on an
``a21oi_2`` driving two clusters 300 um away and 1.3 to 1.5 ns on share
registers with a load in another cluster. The chain missed setup from a
run-queue register through eight multiplexers in six clusters of ringlet
1 to the armed register.

The router's own antenna cure added three diodes and load gates in the
second trial. Detailed routing now runs through a hook of ``tools/`` that
cures antennas with metal bridges alone, and no cell was added after that.

The netlists of the last two forms were proved equal to their patched RTL
by the equivalence checker (``tools/equiv.sh`` with scan held off, exit
0). The sign-off command's frozen check on the accept form passed with 0
cells added, removed, moved or resized and 45 nets rerouted, and a
layer-by-layer comparison of its GDS with release 2.0's found shapes
changed on 8 of 52 layers: mcon, met1, via1, met2, via2, met3, via3 and
met4. The release form is recorded with the sign-off of release 2.1. Its
finishing step now reads the changed nets' routes into the rewired
database itself, which keeps release 2.0's global routes for the RC
correlation, and gave the same DEF to the byte as the splice.
