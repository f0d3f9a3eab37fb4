===========
Babbitt-LAP
===========

Babbitt-LAP is the load-address predictor of a server core. It learns the field offset between a load's address and
a value loaded shortly before it, sends the next access of a pointer chain to the L1D one hop ahead of the program,
and cancels and replays whatever was built on a wrong prediction. It is one flat block, ``lap``, of about 94,400
cells and 14 SRAM macros, running at 800 MHz at the slow corner on ASAP7.

* `Specification <specification.rst>`_ covers the operation, pipelines and cycle timing, the training rule, chains,
  cancel and replay, resets, memories, clocking, the floorplan and the derived budgets.
* `Interface <interface.rst>`_ gives every port and register, the timing at the ports, and the outcome wherever two
  requests meet.
* `Integration notes <integration.rst>`_ cover the outline and the monitor keep-out, pins, power, clocks, resets,
  the register port, the core contract, scan, the timing at the ports and the hand-off views.
* `Design review <design_review.rst>`_ lists the faults found in the plan, their fixes and the runs that cover them.
* `Models <models.rst>`_ describes the protocol models and what they leave out.
