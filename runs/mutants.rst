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
packing stage makes redundant. The partition's full draw stays open in the
pending list; its survivors are one bit of the key equation's zero test, the
codeword buffer's codeword start, fill group fitting, one bit of the marker
byte-error count, bit 4 of the store's high mark in the middle mark, and the
deskew's marker hold.
