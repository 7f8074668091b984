Run r10: reset ports timed from a port delay
============================================

The layout flow's own check of the constraints after stitching found two untimed inputs and two untimed
endpoints::

  Warning: There are 2 input ports missing set_input_delay.
    presetn
    rst_n
  Warning: There are 2 unconstrained endpoints.
    u_apb_reset.meta$_DFF_P_/D
    u_core_reset.meta$_DFF_P_/D

Without a port delay the timer starts no path at ``rst_n`` or ``presetn``, so the one-period bound to the first
synchronizer stage was written but never timed, in layout as in synthesis. Both ports now have a delay of 0 on
their own clocks in the functional constraints, which starts the bounded paths and also times the test-mode bypass.
The synthesis script no longer adds the delays itself.

=======================================  ==========  ==============
Constraints                              check       early sign-off
=======================================  ==========  ==============
bounds without a port delay (run r08)    2 + 2 miss  pass
bounds with a port delay of 0            clean       pass
=======================================  ==========  ==============

The early sign-off run on the new placed DEF passed lock, taps, constrained (19), exceptions (3) and sdc (23).
The detailed placement stage now stops when the constraints leave any input, output or endpoint untimed.
