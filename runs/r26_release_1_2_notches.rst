r26: the narrow outline's Metal2 notches at SRAM pins
=====================================================

Run r24 left release 1.2 with one miss: sign-off's DRC of the narrow outline found two Metal2
notches (M2.b, 0.11 um where the rule asks 0.21 um) beside the input ``A_BIST_ADDR[4]`` of the
lower SRAMs of banks 0 and 4. This record follows their cause on a rebuilt machine, the tries
to remove them, and the fix that was kept (commits bda0818 and 0e4ae21). All layouts were built
with 8 threads.

Rebuild
-------

The machine was replaced after r24. ``make`` rebuilt both outlines from the flow of commit
9156f59 (the flow of c950569). The narrow outline's final layout has the two notches of r24 at the
same coordinates, edge pairs (728.85, 798.561 to 798.78) against (728.74, 798.74 to 798.78) and
the same 994.56 um further east, and both last global routes end with no edge over the adjusted
capacity (``checks/overflow_check``). The notches were read from the GDS with a KLayout Metal2
space check in a band of 1.5 um along each SRAM's pin edge, a scratch aid of this investigation
and not a project check; it found the same two places as sign-off's DRC of r24 and none in the
base outline, and it found a notch that was drawn into a copy of the GDS on purpose.

Cause
-----

The SRAM's abstract ends each Metal2 pin 0.26 um inside the macro's edge and starts its Metal2
obstruction at 0.52 um. Read with KLayout, the SRAM's layout carries every one of its 342 Metal2
pins on through that band (``flow/sram_pins.py``) and has no other Metal2 there. At both places
the router joined four pins of the tie net of the SRAM's BIST inputs (``tie_25_net`` and
``tie_217_net``) with Metal2 inside the pin band, and one wire of it ends 0.30 um inside the edge,
0.04 um into the band and 0.11 um beside the layout's metal of ``A_BIST_ADDR[4]``, a pin of the
same net. The router sees the pin only up to 0.26 um, checks no spacing between shapes of one
net, and reported no violation.

Tries
-----

==============================================================  ==========  ==========  ======
try                                                             overflow    notches     kept
                                                                base, nar.  narrow
==============================================================  ==========  ==========  ======
the committed flow, rebuilt                                     0, 0        2
a run-time abstract with each pin drawn to 0.52 um, in every    0, 5        0           no
stage and in sign-off
the same, with the logic east of the east column's foot kept    --, 3       not read    no
to 30% (scratch run)
the band's metal as obstructions beside the kit's pins          not read    632 router  no
(scratch run)                                                               violations
patches on the routed database (flow/sram_notches.tcl)          0, 0        0           yes
==============================================================  ==========  ==========  ======

- The run-time abstract fixes the cause: the router then sees the pins as drawn, and no wire of
  either outline ended beside them. But the pins' centres move by 0.13 um, which the placement
  reads, so every stage after it changes, and the narrow outline's last global route ended with
  5 tracks over the adjusted capacity: Metal2 at (2,109.6, 727.2), (2,124.0, 727.2) and
  (2,131.2, 734.4) um, Metal4 at (2,109.6, 727.2) um, round the south-east corner of bank 4's
  lower SRAM, and Metal5 at (1,087.2, 691.2) um. That corner is the place that run r23 had
  cleared: there the strip from the east column to x = 2,240 um carries about 330 wires north
  across y = 734.4 um, 97 to 99% of its Metal2 and 92 to 95% of its Metal4 capacity, with room
  left only further east. The router stops once every edge over the adjusted capacity has free
  tracks of the full capacity, also with the iteration limit given, so the last
  tracks stay.
- Keeping the logic east of the column's foot at 30% density lowered that strip's Metal4 use to
  80 to 84%, but its Metal2 stayed at 97% and 3 tracks remained. This scratch run loaded both
  modes from the placement on, which the flow does only from the clock tree on, so it is not the
  committed flow's placement.
- The band's metal as obstructions, with the kit's pins unchanged, leaves each pin's inner end
  touching an obstruction: the detailed router ended with 610 Metal2 spacing violations and 22
  shorts at the SRAM pins of the base outline (scratch run as above).
- The layout tool does not add shapes to a library cell's pins in a loaded database, so the pins
  could not be drawn to 0.52 um for the detailed router alone.
- Patches (kept): the ECO stage, after its last route, compares the Metal2 of every net joined to
  an SRAM pin with the pins' metal in the layout (the abstract's pin and the listed band) and
  fills each horizontal gap under 0.21 um between a wire and its own pin's metal that reaches
  into the band with a rectangle of the net's own routing; Metal2 of another net that close
  stops the stage. The narrow outline got 8 patches, all on ``tie_25_net`` and ``tie_217_net``
  at the two places of the notches; the base outline none. The layout's band check then found no
  notch in either outline. The stage failed, as it should, on a copy of the list moved by one pin
  pitch, with 5,874 places where another net's wire meets the moved metal. Placement, global
  routes, timing and the hand-off views are those of the committed flow: the views of both
  outlines came out byte for byte as committed.

Sign-off's DRC of the patched narrow outline
--------------------------------------------

``signoff run signoff/akialoa_ctr_narrow.toml --only drc -j 8`` on the development build of commit
0e4ae21::

    FAIL  drc          3 of 4 items passed, 1416 s
            fail pending/rule/M2.b: nothing fails under the pending row akialoa_ctr_narrow:drc:rule/M2.b: remove the row

Every rule passed; the one failure is the row of ``signoff/pending`` that no marker stands under
any more, which commit 7b79039 removes.

GDS merge
---------

In the first try the run-time abstract was named by a relative path. KLayout reads such a LEF
path from the DEF's folder, warned only that the macro was missing, and placed an empty dummy
for it, so that every flipped SRAM of the GDS lay one macro height (64.36 um) off its place.
``flow/gds.py`` now makes every LEF path absolute, fails on a missing LEF file and fails where a
placed cell is defined in none of the LEFs; it was seen failing on a list without the SRAM's LEF.
The committed flow names the platform's LEFs by absolute paths and was not affected.

Not run or not checked
----------------------

- The run-time abstract's layouts were not signed off; their overflow ended the try.
- The scratch runs are not the committed flow's stages (see above), and their figures only
  compare with each other.
- The patch stage compares only nets joined to an SRAM pin; a wire of any other net in the band
  is left to sign-off's DRC. Diagonal and vertical gaps beside a pin are left to sign-off too.
