Top routing on the partitions' abstracts
========================================

``make final-ifu_top`` on the routed views of both partitions. The top placed and built its tree without trouble
(+130 ps after the tree; the slices' clock pins at 120 ps and the dispatch partition's at 170 ps, so that the
registers inside them meet the top's own at about 270 ps), but detailed routing stopped before it began::

   [ERROR DRT-0073] No access point for u_dispatch/col_pop[0] (ifu_dispatch). 2087 pins have none

Three things shut the pins in.

- The partitions' abstracts cover every occupied layer over the whole die, pins included, and the router takes
  no pin under an obstruction. An abstract with the shapes' real outlines still left 361 pins closed, since the
  partition's own wire behind each pin was an obstruction touching it. The flow now writes both abstracts and
  keeps the solid one, except in a band of 1 um along the edges, where it takes the exact metal; metal that
  touches a pin goes into the pin, and the band's vias go onto their cut layers (``flow/abstract_pins.py``).
- The dispatch partition sat at y = 5.4 um and the northern slices at 86.94 um, off the top's M4 and M6 tracks,
  which start at the die's origin. The dispatch origin now snaps to 0.144 x 0.192 um, and the channel between the
  slices widens from 10.26 to 10.296 um so that the northern slices' lower edge is on the grid too. The slices
  stay flush with the die's corners.
- The top's M6 straps run out to the die's edge over some of the AXI pins. The grid stage moves such a pin along
  its edge to the next track at least two tracks clear of any strap, since a wide strap wants more than the
  layer's least spacing; it moved 64 pins.

.. list-table::
   :header-rows: 1

   * - Try
     - Pins without access
     - Routed setup WNS (ps)
     - Routed hold WNS, fast (ps)
     - Violations
   * - solid abstracts
     - 2,087
     - -
     - -
     - route did not start
   * - exact abstracts
     - 361
     - -
     - -
     - route did not start
   * - band of real metal, pins on the tracks
     - 2 (top's AXI pins under M6 straps)
     - -
     - -
     - route did not start
   * - pins moved two tracks clear of the straps
     - 0
     - +92.2
     - +7.4
     - 0

The first sign-off of this top (``07_first_signoff``) found DRC markers at the dispatch partition's edges, where
the top's vias came too close to the partition's own: the band's cuts were added after that run.
