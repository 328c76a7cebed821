Campobasso-DPD
==============

Campobasso-DPD is the neural-network predistortion engine of a radio transmit ASIC. It runs a three-layer causal convolutional network on one transmit chain's 368.64 Msample/s stream, as one flat ASAP7 block closed at 1474.56 MHz. The specification gives the design, its clocking, floorplan and power plan. The interface gives what you see at the ports and in the registers, and the design review records the faults found in the plan and the tests that cover them. The integration notes, the pin list and the list of spare cells give what a chip team needs to place and mend the block. The release notes give the figures and views of each release, and the build guide gives the commands that build and check every level.

The documents are:

- *Campobasso-DPD specification*
- *Campobasso-DPD interface*
- *Campobasso-DPD design review*
- *Campobasso-DPD integration notes*
- *Campobasso-DPD pin list*
- *Campobasso-DPD spare cells*
- *Campobasso-DPD release notes*
- *Campobasso-DPD build guide*

The three-channel derivative ``dpd_h3`` is the same design with three hidden channels, built as a block of its own. Its integration notes give what differs from revision B, and its own pin list and list of spare cells are written from its layout.

- *Campobasso-DPD three-channel derivative: integration notes*
- *Campobasso-DPD pin list* and *Campobasso-DPD spare cells* of the derivative

The speed grade ``dpd_491`` is the same design at 491.52 Msample/s, with one more pipeline cycle in each layer, built as a block of its own. Its integration notes give what differs from revision B, and its own pin list and list of spare cells are written from its layout.

- *Campobasso-DPD 491.52 Msample/s grade: integration notes*
- *Campobasso-DPD pin list* and *Campobasso-DPD spare cells* of the grade

The ten-macro derivative ``dpd_m10`` is the same design with each capture record in two 256x256 SRAM macros, 10 macros in all, in revision B's outline and pins, built as a block of its own. Its integration notes give what differs from revision B, and its own pin list and list of spare cells are written from its layout.

- *Campobasso-DPD ten-macro derivative: integration notes*
- *Campobasso-DPD pin list* and *Campobasso-DPD spare cells* of the ten-macro derivative
