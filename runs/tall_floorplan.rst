Floorplan of the tall slot
==========================

The tall-slot derivative (``maluku_l1d_tall``) needs a floorplan of its own, since one row of eight data macros no
longer fits across 181.44 um. Two arrangements were placed, clocked and routed from the frozen RTL of release 1.2
with the same pins, grid, spares and repair settings, and compared before the derivative's first sign-off run:

- split (runs f1 and f3): two rows of two facing pairs, one on the north edge with its clock ends to the south and
  one on the south edge with its clock ends to the north, and a band of 49.5 um between them that holds the tag
  macro under the back-to-back macros and two metadata macros at each end;
- north (run f2): both rows stacked on the north edge with their clock ends to the south, and the band of 49.6 um
  along the south edge with the same tag and metadata places.

Both keep 25 um strips along the west and east edges free of macros. Every run used 8 cores for the layout
stages (f2 and f2b 6 and 4), at commits 6bdd528 (f1, f2), ec5088f (f3) and ec5088f with the row arrangement in the
floorplan's stamp (f2b, the north arrangement rerun to the tree).

.. image:: tall_candidate_split.place.png
   :width: 45%
.. image:: tall_candidate_north.place.png
   :width: 45%

Placed layouts of f1 (split, left) and f2 (north, right). The derivative's own placed and routed pictures, from
run f3 and its sign-off run, are ``maluku_l1d_tall.place.png`` and ``maluku_l1d_tall.route.png``.

Placement and trial tree
------------------------

Setup at SS with placement estimates, by pipeline group, from the project's comparison report
(``flow/candidate_report.tcl``). Ends counts the endpoints under the repair's 60 ps aim. S1 includes the macros'
address, enable and write pins.

=====================  =================  =================  =================  =================
Group                  f1 placed          f1 with tree       f2 placed          f2 with tree
=====================  =================  =================  =================  =================
S1                     +115.8 ps, 0       +102.4 ps, 0       +93.1 ps, 0        +73.9 ps, 0
S2                     +77.8 ps, 0        +84.6 ps, 0        +55.8 ps, 1        +57.7 ps, 1
S3                     +64.7 ps, 0        +58.4 ps, 4        +73.0 ps, 0        +59.6 ps, 1
line buffers           +65.7 ps, 0        +88.7 ps, 0        +59.9 ps, 1        +57.7 ps, 1
copy engine            +68.6 ps, 0        +80.6 ps, 0        +59.4 ps, 1        +63.6 ps, 0
outputs (424 ports)    +126.2 ps          +105.5 ps          +109.6 ps          +115.4 ps
=====================  =================  =================  =================  =================

================================  ================  ================
Wire (half-perimeter)             f1                f2
================================  ================  ================
way buses, 1,024 nets             46,341 um         41,196 um
S1 address, 118 nets              9,829 um          14,903 um
================================  ================  ================

The north arrangement shortens the way buses by 11%, since both rows' read ports face the same band, but the S1
address fan-out to the upper row runs through the lower row's channels and grows by half, and S1 loses 22 to 29 ps.

The trial tree's insertion delay at SS, on placement estimates that price every clock wire on M5, is 411.4 ps in
f1 (the first build, before the upper clock nets were held to M6 and M7, which the estimate does not see) and
385.7 ps in f2b. The north arrangement has the shorter trunk (about 110 um against 200 um). Both estimates lie
over 350 ps, as release 1.1's did (363.8 ps on the same estimates, 316.7 ps extracted), so the extracted tree of
the routed trial decides.

Routed trial
------------

=====================================  ==============  ==============  ==============
Figure                                 f1 (split)      f2 (north)      f3 (split)
=====================================  ==============  ==============  ==============
setup at SS, flow's routed report      +99.2 ps        +39.0 ps        +91.2 ps
hold at SS and FF                      +23.3, +11.5    +15.7, +6.4     +29.7, +14.1
slew or load misses                    0               5               0
global route: edges short of tracks    0               0               0
edges over the router's reserve        2               12,748          39
hotspots in the congestion map         11              10,000          113
detailed route violations              0               12              0
skew, insertion at SS (own, extracted) 41.6, 336.6 ps  39.9, 337.1 ps  40.6, 341.3 ps
workload power                         78.52 mW        78.62 mW        78.41 mW
drop VDD, VSS (sign-off, at most 2.4%) 2.05%, 2.30%    1.75%, 1.87%    1.44%, 1.91%
=====================================  ==============  ==============  ==============

The drop under each part of the block, worst node on each rail, from the same runs:

=====================  =====================  =====================  =====================
Region                 f1 VDD, VSS            f2 VDD, VSS            f3 VDD, VSS
=====================  =====================  =====================  =====================
north (upper) row      1.35%, 1.46%           1.75%, 1.72%           1.41%, 1.48%
band                   2.05%, 2.30%           1.66%, 1.87%           1.44%, 1.91%
south (lower) row      1.47%, 1.23%           1.21%, 1.28%           1.22%, 1.51%
above y = 175 um       1.35%, 1.36%           1.53%, 1.45%           1.41%, 1.36%
=====================  =====================  =====================  =====================

The strip north of the last bump row, which plan review point T2 put at about 3.3% with M8 on the bump rows alone,
drops 1.36 to 1.53% with the added M8 pairs at y = 197.4 um on every candidate.

Choice
------

The split arrangement is taken. The north arrangement routes every way bus of the upper row, and the S1 address of
both rows, through the lower row's channels. Its global route ended with 12,748 gcell edges over the router's
reserve, its detailed route with 12 violations, and its routed setup with 39 ps against 99 ps. Its lower drop came
from the metadata macros standing on the bump row at y = 25 um, not from the arrangement.

Run f1 put the metadata macros at the middle of the band, 15 um from the M8 straps of the bump row at y = 125 um,
and they carried the deepest drop of the block on both rails (2.30% on VSS at ``g_meta[2]``, against 2.4%). Run f3
stands them against the band's northern edge, under those straps: the band's drop fell to 1.44% and 1.91%, and the
worst node of VSS moved to a macro clock buffer. The move cost 8 ps of routed setup and 4.7 ps of insertion delay,
which leaves 8.7 ps under the 350 ps limit. No third arrangement was needed, since no report showed both bind.

Trunk
-----

The trunk runs from the clock pin at the south-west corner to the band's centre, which the tag macro covers, so
legalization sets the end buffer at the tag's east edge, (110.6, 109.9) um. Extracted at SS:

=====================================  ===============================  ==============================
Segment                                release 1.1 (r22, 152.6 um)      f3 (tall, about 212 um routed)
=====================================  ===============================  ==============================
pin to the first buffer's input        10.5 ps                          10.7 ps
first buffer                           26.5 ps                          26.9 ps
trunk wire                             23.1 ps                          36.5 ps
end buffer                             46.0 ps                          49.6 ps
end buffer's output                    106.1 ps                         123.7 ps
=====================================  ===============================  ==============================

On M5 the placement estimate of f1 gave the trunk wire 66.7 ps. The derivative's flow holds the clock nets above
the leaves to M6 and M7, and the extracted wire then took 37.0 ps in f1 and 36.5 ps in f3. The trunk costs 17.6 ps
more than release 1.1's, where plan review point T1 expected about 30 ps on release 1.1's layers. A non-default rule of double width on M6 and M7 was also tried in f1: the router tapered every segment of
the trunk to the default width, so it had no effect and was dropped.

What went wrong or was not checked
----------------------------------

- Run f2's placed database was overwritten by a later call that rebuilt the trial folder with the default
  arrangement, because the arrangement given on make's command line was not part of the floorplan's stamp. The
  placed figures of f2 above were read before that, and its trial tree comes from f2b. The stamp now holds it.
- The comparison report's wire figures are half-perimeters, not routed lengths.
- The drop of each candidate is sign-off's static analysis at the workload's power with the estimated macro powers
  of typical-only views, so every figure that contains them is an estimate.
- No candidate was taken through sign-off's timing; the setup and hold figures above are the flow's own.
