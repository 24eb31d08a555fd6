Layout of the memory bypass netlist
===================================

The memory bypass adds a multiplexer in front of each of the 768 read-data
registers, and synthesis now gives 60,462 cells (11,888 registers) against
58,229 at the earlier freeze. The outline stays fixed at 2,376 x 1,584 um.
Four layouts were run from the floorplan on, on four threads, before the
clean-checkout sign-off.

Cause and fixes
---------------

The first layout, with the earlier repair margin of 0.02 ns, ended at
+0.053 ns in the flow. The earlier release had lost 0.15 ns between the
flow (+0.381 ns) and sign-off (+0.232 ns), because sign-off reads the slow
corner's wires with 12% more capacitance, so this layout would have missed.

The setup margin was raised to 0.17 ns. The second layout still ended at
+0.041 ns, and sign-off's slack check read -0.043 ns on the register read
path (``u_regfile.read_link_index[0]`` to ``u_regfile.rdata[1]``). The
repair log showed why the margin was not reached::

    [INFO RSZ-9933] Room was not short (830965 um^2 free, 58.0 % of the cells):
    further steps gained less than they cost (rows marked x). At this slack
    1 % of the period is worth 2.8 % of area.

The layout tool's repair was then allowed to spend more area (hook in
``tools/``), and the routed repair runs until the setup margin, not only
zero, is met. The third layout reached +0.117 ns after the routed repair.

The layout constraints still left ``test_mode`` free with a 10 ns input
delay, which now reached the 768 read-data registers through the bypass
with misses of several nanoseconds, and timing-driven global placement
weighed those paths. The fourth layout holds ``test_mode`` at 0 in the
layout constraints. It also ends the rows beside the keep-out two sites
short of it and keeps fill inside the die, both found by the extended layer
check. Global routing then left +0.176 ns and the routed repair +0.163 ns,
and sign-off's slack check read +0.134 ns.

Figures
-------

Setup at the slow corner in ``func``, in ns, and the flow's hold at the
fast corner after the routed repair. Overflow is the global router's total
congestion count.

=====================  ==============  ==============  ===========  ============  ========  ============  =========
Layout                 cts             global route    detailed     routed ECO    Overflow  Sign-off      Hold
=====================  ==============  ==============  ===========  ============  ========  ============  =========
margin 0.02            +0.240          +0.039          -0.301       +0.053        --        not run       +0.051
margin 0.17            +0.291          +0.012          -0.192       +0.040        105       -0.043        +0.046
area price, ECO goal   +0.251          +0.085          -0.104       +0.117        100       not run       +0.055
``test_mode`` held     +0.247          +0.176          +0.089       +0.163        95        +0.134        +0.059
=====================  ==============  ==============  ===========  ============  ========  ============  =========

The last layout's sign-off figures come from ``signoff run --only
slack,electrical`` on its final DEF (slack 60 of 60 items, hold +0.050 ns
at the fast corner, electrical 28 of 28). Its design area is 2,516,477 um2, and the router and the routed
repair ended with 0 violations and 0 antennas. The other sign-off checks
were run later from a clean checkout (run record *Release 1.0*).

The routed repair's second and third rounds of the last layout gained
nothing (+0.163 ns both times) and rerouted 2,326 and 899 nets. They are
left in, because the stage is repeatable and its result met sign-off.
