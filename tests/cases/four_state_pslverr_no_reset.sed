# acl_apb without the APB reset of the refusal flop that drives apb_pslverr
/^  \/\/ access phase outputs$/,/^  end$/{
  /refused <= 1'b0;/d
}
