Synthesis without FSM extraction
================================

The first synthesis of the slice did not finish. Yosys stopped writing its
log 32 minutes into ``fsm_extract``, after ``fsm_detect`` had listed the
control inputs of a state register in the completion arbiter::

    10.9.2. Executing FSM_EXTRACT pass (extracting FSM from design).
      found ctrl input: \u_completion.u_pending_arbiter.first [8]
      ...

No register of the slice gains from FSM recoding, so synthesis now runs
``synth -nofsm``. The slice then synthesizes in about three and a half minutes.
