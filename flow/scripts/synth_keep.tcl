# Yosys hook of the stock synthesis (SYNTH_CANONICALIZE_TCL), run on the elaborated design before any
# optimization. It marks some registers keep, so that synthesis neither merges them into other registers
# that take the same next state nor drops their constant bits. Once synthesis had merged them, the
# comparison of the final netlist with the RTL (sign-off check rtl) found no partner for these registers
# and failed every register in their cone: 507 registers on the placed database of run block-2, none with
# this hook on the floorplan of a trial run (see the run record block-3).
set keep_registers {
  dpd_forward               {valid1 code1_i code1_q power_rows1}
  dpd_regressor             {issue_slot tag_slot}
  dpd_regressor_multiplier  {op_a_re op_a_im op_b_re op_b_im}
  dpd_rls                   {mat_wr_data}
  dpd_rls_control           {mat_rd_addr}
  dpd_rls_lane              {tree_re tree_im issue_x_re issue_x_im issue_y_re issue_y_im total_shift}
  dpd_rls_coef              {add_term_re}
  dpd_table_builder         {sum1}
}
foreach {module registers} $keep_registers {
  foreach register $registers {
    # the elaborated design names a register's flip-flop $driver$NAME, or $driver$NAME[I] for each element of
    # an array, in a module named MODULE$INSTANCE. A name that matches no flip-flop stops synthesis.
    set cells [format {%1$s$*/c:$driver$%2$s %1$s$*/c:$driver$%2$s[[]* %%u %1$s$*/t:$dff %%i} $module $register]
    yosys select -assert-min 1 {*}$cells
    yosys setattr -set keep 1 {*}$cells
  }
}
