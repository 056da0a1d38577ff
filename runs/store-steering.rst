======================================================
Elastic store steering, found by the top-level bench
======================================================

The first run of the top-level testbench on the full RTL passed one run of
eleven. Every other run lost single blocks in steady state. The bench's own
lines::

    ERROR start-up: store of ports 1111 still overflows or underflows eight frames after the start
    ERROR port 1: 4 words lost before word 8726, the first sent at cycle 7056 in codeword 141

A trace of the store fill at each frame start of port 1 showed two faults in
the data count. First, it counted the words written into the store, so with
the store full it followed its own output and climbed one word a frame from
zero (odu_count 134, 230, 261 ... against about 300 needed). Second, once
refused blocks were counted, the count followed the client less the fill that
the block decoder deleted above the high mark, which held the store there.
One codeword burst (40 words in 44 cycles) then reached 64 entries every few
frames.

The fix counts the words that the client offered (written, two for a refused
block, two for a deleted fill group, less two for an inserted group) and
steers by a quarter of the fill's distance from the middle mark. The data
count of port 1 at each frame start, before and after:

==========================  ============  ============
Figure                      before        after
==========================  ============  ============
fill at frame start         45 to 60      33 to 41
fill range within a frame   32 to 64      28 to 48
dropped blocks after start  yes           none
bench runs passing          1 of 11       10 of 11
==========================  ============  ============

The same runs found two more faults: disabling a port inside a codeword left
the RS decoder out of frame (``+test=registers`` tripped its framing
assertion), and PORT_EVENTS cleared all six events on any write
(``+test=lock_loss``). The decoder now restarts with the port enable, and
PORT_EVENTS is write-one-to-clear per bit. The remaining run, ``skew_295``, is
the subject of its own record.
