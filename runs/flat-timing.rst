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

Second pass
-----------

Both levels of the second pass (``runs/partition-second-pass.rst``, the
partition before its ECO, and ``runs/top-second-pass.rst``) were timed flat
again, this time on sign-off's own extraction of each level at each corner.
The following table gives ``scripts/flat_compare.py`` beside the top's
sign-off run (ns).

======  ======  ==========  =========  =========  ========  =========
Mode    Corner  Setup flat  Setup top  Hold flat  Hold top  Violating
======  ======  ==========  =========  =========  ========  =========
func    SS      0.000       0.000      0.024      0.024     0/0
func    FF      0.000       0.000      0.003      0.008     0/0
shift   SS      0.148       0.142      0.019      0.024     0/0
shift   FF      0.467       0.463      0.003      0.007     0/0
======  ======  ==========  =========  =========  ========  =========

Setup in the functional mode reads 0.000 at both levels on the partition
lockups, which borrow from their open phase; no endpoint misses. Flat hold
is 4 to 5 ps worse than on the partitions' views at FF, the margin that the
partition's flow keeps (15 ps at the tree), and no endpoint misses in either
mode. The scan path into ``u_port2`` and the spine paths across the apply
crossing, which missed in the first pass, now pass.
