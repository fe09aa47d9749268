Hold cells, hold margin and insertion delay
===========================================

Runs s4 and s5 (one layout) against s7, with trial runs x1 and x2 of the flow between them. Counts are taken from
the final DEF by instance name (``hold*`` for the hold repair's cells); each hold cell is classed by the first
loads that it reaches through other hold cells. Slacks by class were read with OpenROAD on the final DEF and SPEF,
in the functional constraints, where the scan inputs are timed too, since ``scan_en`` is not held there.

Cause
-----

Of the 5,735 hold cells of s4, 3,778 padded scan inputs. The chains were stitched by location after the first
global placement, before the tree existed, and a chain crossed between clock leaves about 600 times (of 1,104
hops). Each hop onto a leaf that arrives later needs the difference in delay, and the gated branches arrive up to
45 ps before the rest. The remaining cells padded register inputs (605), logic ahead of registers (592), the
metadata and data macros (310 and 208), and nets that reach several classes (239).

Hold at FF stood at +2.0 ps in both modes because the repair on the routed layout ran only on a negative slack.
Routing took 8 to 11 ps from the 15 ps that the tree and global-route stages had kept, and nothing put it back.

The insertion delay of 339.4 ps was set by the metadata macros. Below the trunk, the tree took seven levels, each
30 to 55 ps at SS, because its leaves aimed at the libraries' clock slew of 37.5 ps and so drove only about 26
registers each. The tree builder had also put a buffer on the trunk between the two trunk cells.

Fixes
-----

* After the tree is built, each chain is regrouped by clock leaf, the latest leaf first in steps of 5 ps, keeping
  its members and its first and last flip-flops. Hops between leaves fell from about 600 to about 60 a chain.
* The trunk's own nets are kept from the tree builder, which saved 16 ps at the trunk's end.
* The routed layout's repair pads hold to 14 ps whenever the worst hold slack lies below that, not only when it is
  negative.
* The tree's leaves aim at a clock slew of 55 ps at SS, below sign-off's bar of 60 ps at TT. Most paths then take
  six levels, and the clock buffers fell from 427 to 350.

Tried and not kept: moving each macro's clock buffer to an earlier net of the tree, so that the macros are clocked
just ahead of the registers that launch into them (trial runs before x1). Within 30 um of a macro the tree's nets arrive within
20 ps of the leaves' parents, and a buffer fed from a farther net arrived 25 to 120 ps late for its longer wire.
Two moves that were kept put two macros 50 ps ahead of the registers and raised the skew to 74.6 ps, against the
80 ps target, for no fewer hold cells. A macro's clock pins hung straight on a net of the tree, without their
buffer, delayed that net by 40 to 80 ps. The macros stay on their buffers, 10 to 30 ps after the launching
registers.

Results
-------

Flow figures come from the routed layout's own report, sign-off figures from the whole sign-off runs.

==========================================  ==============  ==============  ==============
Figure                                      s4              x1              s7
==========================================  ==============  ==============  ==============
hold cells                                  5,735           2,667           2,389
of which on scan inputs                     3,778           466             390
on register inputs                          605             765             853
on logic ahead of registers                 592             674             582
on metadata, data and tag macro inputs      310, 208, 1     408, 245, 4     217, 219, 8
on nets that reach several classes          239             103             119
clock tree buffers                          427             426             350
placed standard cells                       57,946          54,850          54,348
hold at FF after routing (flow)             +3.9 ps         +7.7 ps         -1.8 ps
hold at FF after the repair (flow)          +3.9 ps         +16.8 ps        +14.7 ps
hold at FF, func and shift (sign-off)       +2.0, +2.0 ps   not run         +13.5, +13.5 ps
hold at SS, func and shift (sign-off)       +36.0 ps        not run         +42.5, +42.5 ps
setup at SS, func (sign-off)                +43.0 ps        not run         +41.3 ps
skew at SS (own script)                     45.4 ps         49.5 ps         31.9 ps
insertion delay at SS (own script)          339.4 ps        336.4 ps        309.8 ps
==========================================  ==============  ==============  ==============

Run x1 had the scan regrouping, the untouched trunk and the hold padding on the routed layout; x2 added the clock
slew aim and is the layout of s7. A class count is that of the whole layout, since the same cells serve both
corners. The worst hold slack by class at FF in s7 (flow's timer, functional constraints) is 14.7 ps at register
inputs, 16.8 ps at scan inputs and 29.8 to 35.9 ps at the macro inputs; in s4 it was 12.1, 9.2 and 3.9 to 29.0 ps.

The register-input class grew (605 to 853), since the repair on the routed layout now pads the fast corner to
14 ps: of the 2,389 cells, 356 came from that step, where s4 had none (977 came with the tree and 1,056 at global routing). Routing left -1.8 ps at FF before the step in
x2, so the step is needed. Setup at SS stayed within 2 ps of s4. The clock slew at the registers is 40.6 ps at TT
(sign-off, 60 ps bar), and the port registers' skew is 15.1 ps at SS (50 ps bar). SLVT cells fell from 10.3% to
2.8% of the standard cells, and the final utilization from 56.0% to 54.7%.

The insertion delay is now set by the metadata macros (309.2 ps) and the latest registers (306.1 ps), so a 30 ps
margin was won back. The trunk takes 106.9 ps of it at SS, from the pin to the centre of the south band, and the
six levels below take 30 to 55 ps each.
