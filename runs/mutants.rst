===============================
Mutants on the first full bench
===============================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, and needs 26 and 14 of them caught. The first run, on the
bench that first passed all eleven runs, missed both bars on the top and the
full draw on the partition. The bench then got checks taken from the
interface specification for what the survivors change at the ports: exact
lane lock and event state around single and repeated bad markers, a partial
lock loss, a stalled lane that must raise the deskew fault while reading,
exact counters past 16 uncorrectable codewords, status after a core reset,
applied-copy pslverr right after an apply, bursty lanes in one phase, and a
shift-mode window in which the core clock output follows the test clock.

The following table gives the results before and after.

=============  ============  ===============  ===============
Level          Draw          first run        strengthened
=============  ============  ===============  ===============
fct_top        all           25 of 30         28 of 30
fct_top        control       9 of 20          16 of 20
fct_port       all           24 of 30         24 of 30
fct_port       control       passed           passed
=============  ============  ===============  ===============

The bench's simulation time went from 26.8 s to 31.3 s in all. Four top
survivors were judged unobservable at the ports: an SRAM write clock
inverted (the write lands half a cycle later with the same data, and no
address is read in the cycle it is written), a status register whose reset
is covered by the lane lock's own reset within two cycles, a data count
select whose reset value loads zero anyway, and a queue clear that the held
packing stage makes redundant. The partition's full draw then stayed open in
the pending list.

Partition survivors
-------------------

A twelfth run, ``+test=steering``, and a change to ``+test=errors`` then
caught four of the partition's six survivors:

* the key equation's zero-discrepancy test (bit 3): every third correctable
  pattern of ``errors`` now has magnitudes that sum to a single bit, cycling
  through all ten bits, so the first discrepancy is a single bit;
* fill group fitting: port 2 has 19 slots and always deletes fill, and one gap
  word in four is an ordered set, so runs of three fill words meet ordered
  sets and a wrong fit deletes one, which the bench sees as a lost word;
* one bit of the marker byte-error count: every marker on lane 2 after start
  has three bit errors in one lane symbol, and with a bad-marker limit of two
  the mutant drops lock;
* bit 4 of the store's high mark in the middle mark: port 3 owns no slots, its
  store stays full and refuses every block, and the four-frame sum of its data
  count must equal 2040 plus four times a quarter of the fill less the middle
  mark, at marks 16/48 and 40/52.

The following table gives the results on the current RTL, from sign-off's
mutant check on each level.

=============  ============  ===============
Level          Draw          caught
=============  ============  ===============
fct_port       all           28 of 30
fct_port       control       16 of 20
fct_top        all           28 of 30
fct_top        control       16 of 20
=============  ============  ===============

The two partition survivors left were judged equivalent at the ports, which
sign-off does not prove. A stuck codeword start in the codeword buffer never
matters because a codeword's status arrives a fixed 76 cycles after its last
beat while codewords are at least 44 cycles apart and a read lasts exactly 44
cycles, so a read always starts in the cycle its status arrives; the status
hold flag is then never set (line 157 of the codeword buffer is never taken
in coverage), which may make that flag redundant logic. A deskew marker held
after its pop only raises a false marker head about 512 words after a marker,
which the reinterleaver never reads at a codeword start. Twelve runs take
30.0 s, against 26.9 s for eleven.

Coverage, measured by sign-off on the same bench, is 98.76% of lines and
98.25% of branches on the partition and 99.06% and 98.38% on the top. The
uncovered lines are count saturation in the mapper (16,384 words in a
frame), Chien index sums of 24 or more (not reached at 12 symbols a cycle),
the reinterleaver's wait for a full codeword buffer (never at line rate), the
codeword buffer's status hold above, and two register file branches behind a
clock gate that only ``scan_en`` opens. A copy of the configuration with both
coverage bars at 99% was seen to fail.
