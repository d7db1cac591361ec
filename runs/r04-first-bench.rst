r04: first bench run on the full RTL
====================================

Run: ``signoff run signoff/voq.toml --only bench`` at commit 4f43378, all 11
bench runs in Verilator.

Result: 0 of 11 runs passed. Two kinds of failure came out::

    [890] ERROR fresh block 72 handed out while freed block 0 waits since cycle 839
    [5888] ERROR client sent no descriptor for 4000 cycles with blocks in the pool
      (frame 1041 has 0 of 1 blocks, pending 0, 0 requests open, alloc_req_ready 0)
    [1044] ERROR ringlet 0 frame 0 block 0 sent, 3 expected

Diagnosis
---------

The free port and the allocate link now compare all bits of their block
numbers, so that a free of 1,100 is dropped (DR-9) instead of aliasing to
block 76. The bench still set random values in bits 15:10 of its free words
and 14:10 of its link words, which the first interface draft called
reserved. Every such free was dropped and counted, the pool ran dry after
1,024 allocations, and ``alloc_req_ready`` stayed low.

With those bits at zero in a scratch copy of the bench, 8 of the 11 runs
passed. Three failures remained, each a design fault:

* ``workload`` and ``choke``: in the mixed-size phase on ringlet 0, queue 6
  (64-byte frames) got no service while queues 23 and 91 (1,500 and 9,216
  bytes) were served, so deficit round robin starved a backlogged queue.
* ``limit``: with ringlet 1's egress stalled and its descriptors dropped at
  its block limit, ringlet 0 enqueued once every 3.95 cycles instead of
  every 2. The splice path back to the free list throttles the intake.

The full-load workload already measured ``op_interval_x100`` 200 on both
ringlets in that scratch run.
