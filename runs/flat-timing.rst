===========================
Flat timing of both levels
===========================

``make flat-timing`` reads the routed top's netlist and the routed
partition's netlist, so that each ``u_portN`` is the real partition, links
them in OpenSTA, reads the top's SPEF and the partition's SPEF once for each
instance by its path, and times each mode at SS and FF in a session of its
own. The parasitics here are the flow's own extraction of each level
(``6_final.spef``), since sign-off's per-corner files were older than the
netlists or not yet written when it ran.

The following table gives the flat figures of the functional mode beside the
top's sign-off run, which times the partitions by their Liberty views (ps).

======  ==========  ===========  ==================  ===================
Corner  Flat setup  Flat hold    Sign-off top setup  Sign-off top hold
======  ==========  ===========  ==================  ===================
SS      -0.6        +11          +343.5              (no miss at SS)
FF      +176        -8 (12)      (no miss at FF)     -8.3 (12)
======  ==========  ===========  ==================  ===================

The one flat setup miss is the scan path from the lockup latch after
``u_port1`` into chain 1 of ``u_port2``, which the functional mode still times
at the core clock since the scan flops' SI check has no condition on SE; the
functional mode holds ``scan_en`` low, so the path carries no data there. The
twelve hold misses at FF are the same spine paths, from the stream pipeline
into the mapper, that sign-off reports on the top. Across each partition's
edge the worst flat setup slack into and out of the instances is -0.6 to
+172 ps at SS, and the worst hold +12 to +43 ps at FF.

In the shift mode the flat run gives setup +158 ps at SS and +468 ps at FF,
and hold -5 ps at SS and -11 ps at FF (TNS -60 and -371 ps), the same spine
paths across the apply crossing that sign-off's top run reports in shift
(-4.9 ps at SS, -10.7 ps at FF).

Not run here: the flat run on sign-off's own per-corner extraction.
