synth-1: first synthesis at full size
=====================================

The whole RTL was synthesized at the slow corner with every register kept, at the three table sizes that the plan allows (the first whole RTL, commit 8929a27, ``make cells``).

============ ======= =============== ==========
SEG_ENTRIES  Cells   Without buffers Registers
============ ======= =============== ==========
8            44,399  44,327          about 16,900
16           46,742  46,670          17,722
24           48,262  47,586          about 18,500
============ ======= =============== ==========

The plan expected about 34,000 cells. The table size moves the total by about 3,900 cells over its whole range, so it cannot bring the block near the plan. The difference lies in the return buffers of the two segment readers and the decimator (8 beats of 256 bits each, about 2,050 flops apiece) and in the readers' 32-bit row arithmetic, which the estimates left out.

Decision: ``SEG_ENTRIES`` is 8, the nearest to the plan, and the planned size is corrected to 44,400 cells in doc/plan.rst. The size check allows 1.5 times the specification's 68,000 cells, so it is far from binding. This answers review finding B5.
