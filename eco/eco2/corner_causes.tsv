mode	corner	check	cause
shift	slow	setup	ECO 2 wired u_core.u_reg_file.errors[2] to both A1 and A2 of spare_34_a21oi_2 on the way to irq. The router's timer takes two inputs that carry one signal as switching together (0.263 ns on that stage), the sign-off's timer one at a time (0.218 ns); timed one at a time, the flow gives 1.3747 ns, 8 ps from the sign-off.
