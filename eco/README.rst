Functional ECOs
===============

A functional change after a release is made on a copy of the sources and on
the released layout, so that the checkout keeps building the release as it
was signed off. Each ECO has a folder of patches, applied in the order of
their names with ``patch -p1`` to a copy of ``rtl/``, ``model/``, ``tb/``,
``tests/cases/``, ``tests/unit/`` and the design descriptions.

ECO 1 (release 1.1) is in ``eco1/``:

=============================== ==============================================
patch                           change
=============================== ==============================================
``01-can-loop.patch``           ``sdt_dpll.sv``: the CAN loop corrects on
                                edges into dominant only, the integral term is
                                cleared at the rate switch, and a start of
                                frame follows 10 nominal bit times of
                                recessive line; the model likewise, with its
                                quiet time counted from the line
``02-decode-position.patch``    the decoder unit bench checks the CAN last-bit
                                position at ``LOOP``'s reset gains
``03-jitter-cases.patch``       CAN FD traffic at the jitter limits checked
                                against what was sent (``usb_sync``,
                                ``canfd_long``), wrong FD stuff counts
                                (``errors``), and the regenerated cases
=============================== ==============================================

``make eco1-source`` applies them to ``build/eco1/src``. ``eco.mk`` then
synthesizes the patched lane, finds the registers whose logic changed
(``flow/eco/changed_registers.py``), copies their cones from the new netlist
into release 1.0's routed lane with every released cell locked
(``flow/eco/functional.tcl``), and finishes the lane with the flow's own
marker, fill, GDS, parasitics and view stages. A net of a new cone that a
released net already gives, on the same leaves and proved equal on every
value of them, is read from the released net rather than copied; the new
cells are spread between their leaves and endpoints, and a released net
that they read from afar gets a buffer beside its driver, which repair
takes out again where timing allows. Sign-off's ``equiv`` and ``frozen``
checks judge what the script makes. The top keeps its released
database and takes the new lane's GDS and views. The run record is
``runs/13_eco1.rst``.

ECO 2 (release 1.3) is in ``eco2/`` and is applied after ``eco1/``. It is a
metal-only change of release 1.2, whose base layers stay as ordered:

=============================== ==============================================
patch                           change
=============================== ==============================================
``01-quiet-threshold.patch``    ``sdt_dpll.sv`` and the model: a CAN start of
                                frame follows 9 21/64 nominal bit times of
                                recessive line, so that a start of frame in
                                the third bit of intermission is decoded
``02-intermission-cases.patch`` starts of frame at the earliest and latest
                                point of the third bit of intermission, after
                                frames, overload flags and error frames, in
                                sections of the sign-off runs
                                ``canfd_rates`` and ``errors`` and at length
                                in ``can_intermission``, ``can_overload`` and
                                ``can_error_frame``, another node's error
                                flag in the encoder, the sweep with 2 bits of
                                intermission and another release's model,
                                model tests of the window, and the
                                regenerated cases
=============================== ==============================================

``make eco2-source`` applies both folders to ``build/eco2/src``. ``eco2.mk``
synthesizes the patched lane and finds its changed pins against release
1.2's routed netlist (``flow/eco/changed_registers.py``). The change is five
constant inputs of the threshold's registers. ``flow/eco/metal_plan.py``
gives each pin the open output of the nearest spare whose tied inputs make
that constant, and cuts each released net that loses a pin back to the
wires its other pins need. ``flow/eco/metal.tcl`` then rewrites those
nets' wires, routes the new nets on Metal1 to Metal3 in an incremental
session, and gives a released net its wire back wherever the router moved
it and no marker follows. No cell is added, removed, moved or resized, and
fill stays. The layer plan (``ECO2_LAYERS``) lets Metal1 to Metal4 and
Via1 to Via3 change, and the stage stops on any change outside it. The GDS,
parasitics and views follow as in the flow, and the top takes release 1.2's
database with the new lane. ``make mask-list`` compares both levels' GDS
with release 1.2's. Its run record is Runs, ECO 2.

ECO 3 (release 1.4) is in ``eco3/`` and is applied after ``eco1/`` and
``eco2/``:

=============================== ==============================================
patch                           change
=============================== ==============================================
``01-pll.patch``                ``sdt_dpll.sv``: the USB idle and settle
                                tests time the line at ``NCO_NOMINAL`` from
                                reset, the USB hard sync and each word's
                                error are taken at the mean of the word's
                                first and last edges, the word after the sync
                                word corrects at once, and the integral term
                                is held within 1/32 of its step; the model's
                                integral bound
``02-framing.patch``            the bank's reload after a failed token, the
                                lookup of a frame cut by a ``MODE`` write,
                                the identifier of a packet that ends before
                                its PID, the CAN stuff count restarted at the
                                start of frame, the seventh EOF bit left
                                unchecked, and the lane's reset register
                                sampling ``rst_sample_n`` at each edge with a
                                separate register for ``in_ready``; the
                                model's EOF rule
``03-cases.patch``              a case for each of the seven faults and
                                sections of them in ``usb_sync`` and
                                ``errors``, alternative entries and word
                                tolerances in the bench, and the regenerated
                                cases
=============================== ==============================================

``make eco3-source`` applies the three folders to ``build/eco3/src``. The
loop's mend changes 229 registers, removes 101 and adds 44, and a
functional ECO of release 1.3's routed lane left setup 3.7 ns short
(``make eco3-functional-attempt``), so ``eco3.mk`` lays the lane out again
through the flow's stages on the patched synthesis. The floorplan takes
release 1.3's pins from its DEF (``flow/lane/released_pins.py``), spare
groups are placed as for release 1.2, and the top keeps release 1.3's
database with the new lane's GDS and views. Its run record is Runs, release
1.4.

ECO 4 (release 1.5) is in ``eco4/`` and is applied after the first three:

=============================== ==============================================
patch                           change
=============================== ==============================================
``01-usb-loop.patch``           ``sdt_dpll.sv``: each edge's error is taken
                                within half a bit of the phase and a word's
                                error is their mean, the whole bits of a SYNC
                                word are its edges less one, and the three
                                words after the hard sync correct at once;
                                ``sdt_lane_registers.sv``: ``LOOP`` at 0
                                gives USB the gains 0xF3;
                                ``sdt_usb_framer.sv``: a 1 bit after fewer
                                than three 0 bits of the SYNC is passed over;
                                the model and its tests likewise, and the
                                decoder bench at the new reset gains
``02-jitter-case.patch``        the case ``usb_jitter_limit``, with every
                                edge at 0.57 or 0.58 sample, and the
                                regenerated cases
=============================== ==============================================

``make eco4-source`` applies the four folders to ``build/eco4/src``. The
mend changes 64 registers and adds 5, among them the loop's phase. A
functional ECO of release 1.4's routed lane (``make
eco4-functional-attempt``) copied 2,482 cells into it, which took free
sites up to 98 um from their logic, and left setup 1.6 ns short on the
paths into the phase, so ``eco4.mk`` lays the lane out again as
``eco3.mk`` did, with release 1.4's pins. The top keeps release 1.4's
database with the new lane's GDS and views. Its run record is Runs,
release 1.5.

ECO 5 (release 1.6) is in ``eco5/`` and is applied after the first four:

=============================== ==============================================
patch                           change
=============================== ==============================================
``01-usb-count.patch``          ``sdt_dpll.sv``: in the hard-sync word and
                                the next, the whole bits between the first
                                and last edge are the nearest number, where
                                the rest lies between 7/16 and 9/16 bit the
                                hard-sync word takes the lower number and the
                                next word the one that leaves the last edge
                                within half a bit of the phase, and a first
                                quick correction from a single edge is
                                halved; the model and its tests likewise
``02-short-sync-case.patch``    the case ``usb_short_sync``: the reported ACK
                                after a 7-bit SYNC and 3,200 packets with
                                SYNCs of 4 to 8 bits and edges inside
                                ±0.58 sample, and the regenerated cases
``03-sync-case.patch``          a SETUP token after a 4-bit SYNC with every
                                edge at 0.58 sample in ``usb_sync``, which a
                                whole first correction from several edges
                                needs, and the regenerated cases
=============================== ==============================================

``make eco5-source`` applies the five folders to ``build/eco5/src``. The
mend changes 25 registers, the loop's phase among them, and adds one. A
functional ECO of release 1.5's routed lane (``make
eco5-functional-attempt``) copied 1,645 cells into it, moved cells up to
98.7 um and left setup 1.05 ns short, so ``eco5.mk`` lays the lane out
again as ``eco4.mk`` did, with release 1.5's pins. The top keeps release
1.5's database with the new lane's GDS and views. Its run record is Runs,
release 1.6.

To change a patch, apply the folder to a clean copy, edit, and write the
difference back with ``diff -ruN`` or ``git diff`` against the copy before
the edit; the cases in a patch are regenerated with the patched generator.
