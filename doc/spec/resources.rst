Resources
=========

The whole image was synthesized by ``scripts/synth.sh 12`` (without
wide-LUT muxes) and packed into the LFE5U-85F with the full pin file by
``scripts/pack.sh 12`` in CI on a clean clone of commit 0b5f40c. The
packer's counts are the measured use of the image.

.. list-table:: Whole image, 12 beams, commit 0b5f40c
   :header-rows: 1

   * - Resource
     - Used
     - Device
     - Share
     - Requirements' table
   * - LUT4 (``TRELLIS_COMB``)
     - 71,197
     - 83,640
     - 85.1 %
     - 51,400
   * - flip-flops
     - 57,978
     - 83,640
     - 69.3 %
     -
   * - LUT RAM write ports
     - 2,165
     - 10,455
     - 20.7 %
     -
   * - block RAMs (DP16KD)
     - 105
     - 208
     - 50.5 %
     - 116
   * - multipliers (MULT18X18D)
     - 112
     - 156
     - 71.8 %
     - 112
   * - I/O
     - 47
     - 365
     - 12.9 %
     -

At commit 2444874, before the snapshot buffer, the flash update unit, the
tone estimator, telemetry and supervision, the image packed at 64,339 LUT4,
101 block RAMs and 110 multipliers.

The engines and the adaptation unit of this image carry the pilot loop.
The engine with the decision-directed loop, out of context at commit
0460698, takes 4,496 LUT4 and 7 block RAMs against about 3,360 LUT4 and 2
block RAMs here, so twelve of them would add about 13,600 LUT4 and 60
block RAMs, and the image would need about 84,700 LUT4 at 12 beams and
89,200 at 13, before the adaptation unit's loop update, against the
device's 83,640. At 85 % router1 takes two to three hours a seed (runs T
and X of ``runs/pnr_grade8``), and the placer's strict legalisation does
not end on about one seed in three. The loop therefore needs shared
logic between engines and smaller units before it can be integrated, and
the 13-beam total is projected, not measured, for that image.

``TRELLIS_COMB`` counts every LUT of the packed design, and it is the
figure compared with the requirements' LUTs, including the LUTs of carry
cells and those that hold and write LUT RAM. The I/O count takes one cell
per LVDS pair, so the 65 pins of the section Pins and banks appear as 47.
The block RAMs are 64 for the snapshot memory, 6 for the adaptation unit,
2 per engine, 4 for the host port, 1 for telemetry, 2 for the link deskew
buffers, 3 for calibration and 1 for the flash update unit.

Telemetry takes 1,139 packed LUTs out of context (section Telemetry), and
supervision takes the control block from 702 to 1,159 packed LUTs (section
Supervision). With the flash update unit's 1,078 LUTs, control,
supervision and flash update take 2,237 LUTs against the requirements'
1,800. The unit table below is from commit 8495798 and predates the
snapshot buffer, the flash update unit, the tone estimator, telemetry and
supervision, whose own figures are in their sections: calibration with the
tone estimator 4,251 LUT4 out of context (commit 5f30e22) and the
adaptation unit 7,866 LUT cells after the reductions of its section
(commit 0cc95df).

Units
-----

Each unit was synthesized alone from the same commit and packed out of
context (``nextpnr-ecp5 --out-of-context --pack-only``), so its LUT figure
is counted as in the whole image. The link receiver cannot be packed alone,
because its IDDRX2F cells need pins. Its figure of 624 LUTs comes from
``scripts/ooc/linkrx_ooc.sh``, which replaces the cells by a fabric model,
and it is 32 LUT4 above the receiver's own synthesis at commit 8495798.

.. list-table:: Per unit against the requirements' table
   :header-rows: 1
   :widths: 28 7 12 12 8 8 8 8

   * - Unit
     - Count
     - LUTs, table
     - LUTs, used
     - RAMs, table
     - RAMs, used
     - Mult., table
     - Mult., used
   * - element link receivers and timebase
     - 2
     - 3,600
     - 4,706
     - 8
     - 2
     - 0
     - 0
   * - calibration and tone estimator
     - 1
     - 3,000
     - 2,052
     - 4
     - 2
     - 12
     - 10
   * - element-to-beam crossbar
     - 1
     - 3,500
     - 8
     - 0
     - 0
     - 0
     - 0
   * - beam engines
     - 12
     - 31,200
     - 40,236
     - 24
     - 24
     - 96
     - 96
   * - weight adaptation
     - 1
     - 2,500
     - 7,201
     - 4
     - 4
     - 4
     - 4
   * - element snapshot buffer
     - 1
     - 900
     - not built
     - 64
     - not built
     - 0
     - not built
   * - beam output link
     - 1
     - 1,400
     - 1,529
     - 4
     - 0
     - 0
     - 0
   * - Ethernet host port
     - 1
     - 3,500
     - 4,343
     - 6
     - 4
     - 0
     - 0
   * - control, supervision, flash update
     - 1
     - 1,800
     - 702
     - 2
     - 0
     - 0
     - 0
   * - total
     -
     - 51,400
     - 60,777
     - 116
     - 36
     - 112
     - 110

The units add up to 1,165 LUTs more than the whole image, because
synthesis of the whole image removes logic that a unit alone must keep at
its ports, such as the engines' swap and late counters, which no register
reads yet. The link receivers count 624 LUTs each and the timebase 3,458.
The control figure is the control block (590) and the register decoder
(112).

Differences
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - Reason
   * - link receivers and timebase
     - Each deskew buffer (32 slots of 16 elements of 24 bits) fits one
       block RAM, and the slot tags are LUT RAM, so 2 RAMs serve where the
       table allows 8. The timebase holds the anchoring decision, the arrival
       epochs and the index compares of both links in 740 carry cells,
       which puts the LUTs 1,106 over the table.
   * - calibration
     - Gain correction uses three multipliers per element, two elements a
       cycle, so 6 multipliers form 96 products a sample in 16 of the 24
       cycles. The tone correlation takes 96 products a sample on 4
       multipliers over all 24 cycles, and element power one complex square
       a cycle on 2 multipliers, 32 products a sample. That is 224 of 288
       multiplier cycles on the table's 12. The two power banks and the NCO
       table take 3 of the unit's 4 RAMs. Out of context the unit takes
       4,070 LUT4 with the tone estimator and gain solve, against 940
       without them (Calibration, section Resources and timing), and the
       figures of this table predate the estimator. The image packed at
       commit 5f30e22 (``scripts/pack.sh 12``) has 112 multipliers.
   * - crossbar
     - The tree is registers only (1,818 flip-flops at 12 beams), because
       each engine applies its own selection mask, so no LUT is spent on
       selection.
   * - beam engines
     - Each engine uses 3,353 LUTs against 2,600 in the table: 475 carry
       cells (950 LUTs) for the 40-bit beam sum and the accumulators, and
       137 LUT RAM cells for the two banks of weights and code words, the
       capture buffers and the accumulators. The weight banks in LUT RAM
       leave 2 block RAMs per engine, both for the handover, which is the
       table's figure. The 8 multipliers work in all 24 cycles, on two
       complex products a cycle for the beam sum in 16 cycles and for the
       correlation in the other 8.
   * - weight adaptation
     - The per-beam staging, working, hold, commit and telemetry tables,
       the 80 status counters and the shadow write queue sit in 200 LUT
       RAM cells, and the update pipeline and sequencer take 482 carry
       cells. The master copy and code store take the 4 block RAMs, and 4
       multipliers form the 8 products of each update in two cycles.
   * - snapshot buffer
     - not built. 1,024 samples of 32 elements of 32 bits need
       64 block RAMs of 512 by 32 bits, the table's figure.
   * - beam output link
     - The crossing FIFO (64 entries of 33 bits) is LUT RAM, so none of
       the table's 4 RAMs is used.
   * - Ethernet host port
     - The receive frame store takes 2 RAMs and the request and result
       memories one each. Snapshot read-out and telemetry are not built,
       and the port already exceeds its LUTs by 843.
   * - control
     - The flash update is not built.

13 beams
--------

The third release adds one engine and one crossbar leaf. The same commit,
synthesized and packed with ``NUM_BEAMS`` = 13, gives the following.

.. list-table:: Whole image, 13 beams, commit 8495798
   :header-rows: 1

   * - Resource
     - Used
     - Share
     - Change from 12 beams
   * - LUT4 (``TRELLIS_COMB``)
     - 63,313
     - 75.7 %
     - +3,701
   * - flip-flops
     - 52,209
     - 62.4 %
     - +2,961
   * - LUT RAM write ports
     - 2,158
     - 20.6 %
     - +137
   * - block RAMs
     - 40
     - 19.2 %
     - +4
   * - multipliers
     - 118
     - 75.6 %
     - +8

The engine brings 8 multipliers, 2 block RAMs and 137 LUT RAM cells. The
other 2 block RAMs are the adaptation unit's store, whose 80 words per beam
no longer fit 1,024 entries at 13 beams (1,040).
