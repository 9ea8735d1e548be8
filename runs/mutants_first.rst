First mutant run
================

``signoff run signoff/binturong.toml --only lock,design,bench,mutants`` at commit ``e5acdec`` caught 27 of 30 mutants over all modules and 17 of 20 in control logic, above the bars of 26 and 14, in 283 s. Six survived:

.. code-block:: text

   survivor 1 (all): rtl/vote_lane.sv:148: 'stored_count[i] <= stored_count[j]' stuck at 1 ... weakest
   survivor 16 (all): rtl/vote_ram.sv:58: ...u_vote_ram.compare_last is never reset
   survivor 21 (all): rtl/vote_lane.sv:179: ...stored_count[23] stuck at 0 in 'leader | {stored_bin[i], stored_count[i]}'
   survivor 93 (control): rtl/mbist.sv:154: 'phase == MARCH' stuck at 1, in the logic of u_core.u_mbist.bist_men
   survivor 98 (control): rtl/reg_ring.sv:121: 'header_addr == ADDR_THRESHOLD' inverted ... cfg_busy
   survivor 109 (control): rtl/reg_ring.sv:291: bist_finished stuck at 1 ... fail

Each survivor showed a gap in the cases, not in the design. The cases were extended: designed bin sequences in every vote bank at 115 MHz that expose every count comparison of the weakest-candidate and leading-candidate logic, leading candidates at indices 1 to 3 with counts of 128 to 130, a shot start inside a write frame to another register, and a plain BIST read while it runs after an injected-fail BIST.

=========================  ===========  ===========
figure                     before       after
=========================  ===========  ===========
mutants, all modules       27 of 30     29 of 30
mutants, control logic     17 of 20     20 of 20
lines covered              99.8%        99.8%
branches covered           98.6%        98.6%
=========================  ===========  ===========

The remaining survivor, ``compare_last`` without its reset, cannot be seen at the pins: it is ANDed with a comparison whose registers a reset clears, and the lane clock is stopped during reset, so the first compare after any reset gives 0 whatever its value. The test plan lists it. Vote banks 3 to 5 are not tested with counts of 128 or more, because that would need 128 shots of at least 2,700 pixels.
