===========
Inesite-DST
===========

Inesite-DST is a six-channel lossless DSD encoder that writes Direct Stream Transfer
frames, built in IHP SG13G2 as one flat chip with a 72-pad ring.

* `Inesite-DST specification <specification.rst>`_ gives the design, its schedule,
  memories, clocks, resets, modes, timing budgets, floorplan, power grid and test.
* `DST frame format and encoder numerics <frame_format.rst>`_ gives the frame syntax
  and the bit-exact numerics of the analysis and the coder.
* `Interface <interface.rst>`_ gives the ports, the registers and the protocols, and
  the outcome wherever requests meet.
* `Design review <design_review.rst>`_ lists the faults found in the plan, their fixes
  and the runs that cover them.
* `Integration notes <integration.rst>`_ cover the pad ring, the supplies, the chain and
  pin map and the hand-off views.
