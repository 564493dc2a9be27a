First synthesis at full size
============================

The first synthesis of the whole RTL, at SS with RVT, LVT and SLVT cells, came
out at 107,240 cells and 20 macros with ``REG_SEGMENTS`` at 64, more than twice
the planned 50,000. The count by unit shows where:

=====================  =========  ========
Unit                   Instances  Cells
=====================  =========  ========
``g_core[*].u_alloc``  16         73,440
``u_fit``              1          12,221
``u_walker``           1          9,939
``u_retire``           1          4,139
``u_frontend``         1          2,747
``u_launch``           1          2,391
``u_regs``             1          1,679
top and synchronizers             684
=====================  =========  ========

The allocators came out as the design review predicted (DR11). Each holds its
two segment maps, a 64-bit record slot map, the two fits-at-position vectors of
stage 1, three priority encoders, the range decoders and two serial run scans.
About 720 of its 4,590 cells are registers.

Setting ``REG_SEGMENTS`` to 32, the low end of the architects' range, gave
99,466 cells (the allocators 66,384). Sharing the fit engine's report term
between the cores of a lane, one core per cycle, and taking the free term once
per lane then saved 1,534 cells in the fit engine and 85 in each allocator.
Synthesis noise and later fixes left the count at 97,013.

``REG_SEGMENTS`` stays at 32, the value nearest the planned size. The planned
size in the specification is corrected to the measured one, and no function was
cut. The locked ceiling of 100,000 cells still holds.
