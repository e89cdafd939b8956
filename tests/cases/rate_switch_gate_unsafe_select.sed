# Deliberate test bug: the PLL clock gates of the routed netlist take their enables straight from rate_sel, without the synchronizers (the netlist form of rate_switch_unsafe_mux.patch).
# Expect: shorter than the steady phases
# Require: .ENA(rsg_unsafe_enable_a)
# Require: .ENA(rate_sel)
# Require: rsg_unsafe_inv
/\\u_clock_control\.u_gate_a\.u_icg /s/\.ENA([^)]*)/.ENA(rsg_unsafe_enable_a)/
/\\u_clock_control\.u_gate_b\.u_icg /s/\.ENA([^)]*)/.ENA(rate_sel)/
/^endmodule/i\
 INVx1_ASAP7_75t_SL rsg_unsafe_inv (.A(rate_sel), .Y(rsg_unsafe_enable_a));
