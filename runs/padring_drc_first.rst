Pad-ring DRC on the first floorplan
===================================

The north row holds 39 pads between two corners. Abutted, it is 2 x 140 um (bond pad and seal-ring offset) + 2 x 180 um + 39 x 80 um = 3,760 um wide (review finding 7). The ring of the first floorplan was streamed without the core and run through the kit's KLayout deck with ``make padring-drc``:

.. code-block:: text

   run_drc.py --path=build/flow/padring/padring.gds --topcell=binturong_chip --mp=4 --no_density --disable_extra_rules

Pairs of pads were tried side by side first. An IOVdd pad followed by an input, Vdd, Vss, IOVdd or IOVss pad breaks ``Cnt.b``, and a Vdd pad followed by Vdd or IOVdd breaks ``Cnt.b`` and ``TV2.b``. A 1 um ``sg13g2_Filler200`` between them clears every pair. On the north row, the two IOVDD pads are each followed by another supply pad.

===============================================  ==========  =========
north row                                        die width   ``Cnt.b``
===============================================  ==========  =========
four supply pads abutted                         3,760 um    82
``sg13g2_Filler200`` after each north IOVDD      3,762 um    0
===============================================  ==========  =========

The die width is therefore 3,762 um. The run took 287 s.

Left open: the deck also reports ``Pad.fR`` markers on the short metal between each bond pad and its pad (about 800, from the flow's bond-pad offset), which the sign-off notes count as the kit's own and do not count, and 12 ``metal1_pin_Offgrid`` markers inside the kit's ``sg13g2_IOPadIn`` cell. Neither was changed. The full DRC of the final GDS decides both.
