lpc_top documents
=================

``lpc_top`` is the linear-protection coordinator of the OTN access switch, one
flat block on IHP SG13G2 at 125 MHz.

* `Specification <specification.html>`_ gives the plan of the block, with its
  units, clocks, floorplan, budgets and verification.
* `Interface <interface.html>`_ gives the ports, message formats, registers and
  resets, and the outcome wherever requests meet.
* `Microarchitecture <microarchitecture.html>`_ gives the unit instances and
  their cycle timing.
* `Integration <integration.html>`_ gives the hand-off views, supplies, pins,
  clocks, resets, port budgets, scan and timing models for the chip.
* `Design review <design_review.html>`_ lists the failing cases found in
  review, their fixes and the runs that cover them.
* `Release 1.1 <release.html>`_ records the commit, the sign-off verdict, the
  check results and the open items of the release.

Each page renders with docutils (``python3 -m docutils PAGE.rst PAGE.html``).
