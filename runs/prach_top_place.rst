Top placement
=============

The top was placed on a die of 3942 x 1971 um with the partitions as macros. The partition's
outline and pins came from its placed database, and its timing from a hand-written scratch
view, so the slack below is an estimate. Timing is at the slow corner in the function mode,
with ideal clocks and placement parasitics.

First run: detector region overfull
-----------------------------------

The peak detector and the record FIFO were given one placement region at the east end of the band
and along the east margin::

  [INFO GPL-0018] Movable instances area:     438573.160 um^2   (region detector)
  [INFO GPL-0019] Utilization:                    99.375 %
  [ERROR DPL-0036] Detailed placement failed, 70913 sites short

Their 6,844 registers are scan flops of 63.5 um2, about 434,000 um2 before any logic. The record
FIFO was taken out of the region.

Second run: regions are closed to other cells
---------------------------------------------

::

  [ERROR GPL-0301] Utilization 117.399 % exceeds 100% in region top-level.

The placer keeps cells of no group out of every region, so the regions' boxes are lost to the
rest of the design. The correlation output boxes were cut from 300 um to 120 um of height, the
test access box from 685 um to 600 um of width, and the peak detector's region was dropped; it
follows its east pins and the FIFO.

Third run
---------

==================  ===========  ==========
figure              floorplan    placement
==================  ===========  ==========
cells               39,087       49,598
cell area (um2)     1,025,267    1,100,022
row utilization     63.6%        68.3%
worst setup (ns)    (ideal)      +0.191
TNS (ns)            (ideal)      0.00
worst hold (ns)                  -0.289
==================  ===========  ==========

The hold figure is at the fast corner before the clock tree, at the SRAM data inputs, which the
early SRAM clock branch is meant to cover. Not checked yet: the other three modes, the real
partition views, routing congestion, the IR drop from the ten taps per rail and the TopMetal2
spacing rule.
