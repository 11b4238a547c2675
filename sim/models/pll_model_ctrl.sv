package pll_model_ctrl;

  // lock held low and the output stopped while set
  bit force_unlock = 1'b0;

  // the loop never locks, only bypass gives a clock
  bit never_lock = 1'b0;

endpackage
