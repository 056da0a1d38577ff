===========
Release 1.0
===========

Release 1.0 is one ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone,
with an empty build folder (``build`` a link to ``/var/cache/release/build``),
and nothing else on the machine but the CI dry run of the same commit in its
first 20 minutes. Eight flow threads; sign-off with 6 threads for the
partition and 12 for the top.

First attempt, at f71fe5a
-------------------------

A clean clone of commit f71fe5a was started at 05:59:18Z on 2026-12-22, beside
the fourth pass's top sign-off in another build folder. At about 07:55 the
kernel stopped the partition's detailed routing (openroad at 22.5 GB) for want
of memory, with the other sign-off also running on the 47 GB machine; the
chain was stopped at 08:20. Nothing of it is kept. A partition's detailed
routing needs about 22 GB and must not run beside the top's sign-off, so the
release runs alone.

Second attempt, at 17932cd
--------------------------

Started at 12:01:06Z on 2026-12-22 on a new machine, from commit 17932cd
(the top's slew fix).
