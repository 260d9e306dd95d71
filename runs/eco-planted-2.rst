eco-planted-2
=============

The post-route stage again on planted hold misses, after it began to time
each round on the wires as sign-off extracts them (commit 596b268) and to
repair hold under 0.5 ps. The routed partition of the clean sign-off run
(signoff-clean-1, after its own post-route stage) was copied in as
``route_detail.odb``, so that nothing failed before the plant::

   make eco-planted BUILD=/var/cache/hesdin-bsr/eco2 PNR_THREADS=4 \
     -o /var/cache/hesdin-bsr/eco2/bsr_partition/route_detail.odb

The plant took out five hold buffers in front of four scan inputs of the
weight buffer and left their nets unrouted::

   FLOW plant: removed 5 hold buffers before 4 scan inputs, 4 nets left unrouted
   FLOW eco: before hold at fast worst -3.7 ps, 4 endpoints under 0.5 ps
   FLOW eco: before unrouted nets 4

One round mended them. Hold repair added four hold buffers, the legalizer
moved only those, and eight nets were routed again without touching any
other net's wires::

   FLOW eco: round 1 4 new or changed cells legalized, 20722 cells held
   FLOW eco: round 1 0 router violations, 8 nets routed, wires of 0 other nets changed
   FLOW eco: round 1 left 0 failing checks, unrouted nets and router violations
   CHECK eco: PASS, 12 hold failures repaired in 1 rounds

The 12 failures are the four ends counted once in each FF scene. The target
took 87 s on 4 threads. Sign-off was not run on the repaired copy.
