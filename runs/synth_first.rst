First synthesis of the full design
==================================

The complete RTL was synthesized by the flow (``make synth``) at commit ``0d85375`` with the 5 x 5 window, the largest that the architecture allows. ``scripts/count_cells.py`` on ``1_2_yosys.v`` gave:

.. code-block:: text

   cells                                      38427
     pads                                        71
     macros                                      11
     buffers                                   6784
     registers                                 5774
     clock gates                                 62
   standard cells without buffers and ties    31559
   replicated centre-bound registers            320
     distinct inputs                             40
     copies of each input                     8 to 8

The plan estimates 30,000 cells. The 5 x 5 window gives 31,559, 5% above the estimate, and a 4 x 4 or 3 x 3 window would fall further from it, so the window stays at 5 x 5 with the full function. The sign-off ceiling is 60,000 cells.

The replicated centre bounds survive synthesis as 8 copies of each of the 40 bound bits, so no copy drives more than 12 of the 96 comparators of its hit (review finding 12). ``(* keep *)`` had to stand on the ``always_ff`` block: on the variable alone Yosys merged the copies.

Synthesis takes 1 minute 21 seconds.
