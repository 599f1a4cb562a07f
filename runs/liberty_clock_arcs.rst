liberty_clock_arcs
==================

Release 1.0's Liberty model gave dsp_clk a max_clock_tree_path of 283.4 ps at SS, while
scripts/clock_balance.tcl measured the latest dsp_clk register at 299.9 ps from the pin (both on
closure_signoff's database). A top level balances its tree on the model, so the 16.5 ps had to be
explained before the chip team uses either figure.

We timed the rebuilt 1.0 database (run rebuild_determinism, build A, base variant, with its SPEF)
at SS in sessions like flow/views_timing.tcl, reading the arrival at every register and SRAM clock
pin, once with constraints/handoff.sdc (the views' SDC) and once with constraints/func.sdc (the
balance script's SDC). The first session also wrote the timing model. The late arrivals carry the
5% derate, which the model leaves out (integration notes, Liberty models), so the model is
compared with late / 1.05.

.. list-table:: dsp_clk at SS, latest register clock pin (u_regs/select_ffe_tap)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Session
     - Late arrival (ps)
     - Late / 1.05 (ps)
     - Model arc (ps)
   * - handoff.sdc, no driving cell
     - 297.3
     - 283.1
     - 283.2 (max_clock_tree_path, rise)
   * - func.sdc, BUFx4_ASAP7_75t_R driving every input
     - 321.5
     - 306.2
     -

The balance script on the same database gave a dsp_clk maximum of 299.7 ps (midpoint of early and
late), 16.5 ps above the model, as in release 1.0. The model's arc is the latest register's clock
arrival from the pin itself, with derate removed. The balance figures start at the input of the
BUFx4_ASAP7_75t_R that the functional SDC puts on every input, clock ports included, and so hold
that driver's delay and the slower edge it gives the port net. Parasitics and derate are not the
cause. The SRAM clock pins are not either: the latest SRAM sits at 293.8 ps late with handoff.sdc,
below the latest register.

in_clk shows the same driver. Its latest register is at 168.7 ps late with handoff.sdc and 195.7 ps
with func.sdc. The model's arc is what the chip's tree sees, and the chip adds its own driver.

Sign-off's own in_clk figure on this database is 172.2 ps at SS, 8.2 ps under the balance script's
mean of 180.4 ps. Sign-off's is the mean over the 108 registers that face the in ports
(``clocks`` item port_skew/func/SS/in_clk), the script's the mean over all 131 in_clk sinks, the
four SRAM write clocks at up to 214.7 ps late among them. Both are right for what they serve: the
port budgets count from the port registers, and the balance from every sink.
