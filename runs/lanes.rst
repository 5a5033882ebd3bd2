Lane count from the first synthesis
===================================

Run: synthesis of commit f5f5c6d with the project's script at SS, registers
kept, leaf clock gates inferred, ``LANES`` set on the command line of a
scratch copy of the script.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - Clock gates
   * - 2
     - 82,332
     - 15,344
     - 2,292
   * - 3
     - 85,393
     - 15,746
     - 2,358
   * - 4
     - 89,423
     - 15,553
     - 2,317

A lane costs about 1,600 to 2,000 cells here, under 10% of the block. The 24
table banks with their queues (41,000 cells) and the in-flight table (26,000)
do not shrink with the lanes, so two lanes save 8% of the cells, not the
40% that the plan expected.

Two lanes come nearest the planned 80,000 cells, but they halve the lookups
to 200 per 100 cycles, below the specification's four lookups per cycle and
the locked goal of 400. We keep ``LANES = 4``. The planned size should read
about 90,000 cells; the design is neither padded nor cut to reach 80,000.
