flow_global_place: timing-driven placement runtime
==================================================

Timing-driven global placement on the full netlist (about 60,000 cells before
``TA_STATES`` went to 8) did not finish its first timing iteration in ten minutes.
The placer runs a real repair at that iteration and keeps it, single-threaded::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 286, overflow: 0.634, keep resizer changes at: 1, HPWL: 280305761
      Iter   |    Area   | Removed | Inserted |   Pins

``repair_design`` alone on the same netlist took 21 s, so the time went into the
placer's own rebuffering. The flow keeps its repairs virtual (``-keep_resize_below_overflow 0``)
and removes the synthesis buffers before it, since ``repair_design`` after placement
rebuilds the trees once.

The target density is derived: the padded cell area over the free rows, plus a quarter
of the space left, for repair, tree and hold buffers. The first derivation left out the
padding and the placer raised it::

   [WARNING GPL-0302] Target density 0.6191 is too low for the available free area.

=================================  ===============  ==============
run                                kept repairs     virtual
=================================  ===============  ==============
global placement, 60,000 cells     over 600 s       219 s
global placement, 50,400 cells     not run          162 to 307 s
``make ci-place`` check stage      not run          36 s
=================================  ===============  ==============

At 6 threads the CI flow through global placement (synthesis 190 to 250 s, floorplan
15 to 21 s, power grid 13 to 16 s, global placement, check) took 7 to 10 minutes on the
shared machine. The spread comes from the load of other jobs, not from the flow.
