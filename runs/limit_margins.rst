Limit margins and the shift-mode reset bound
============================================

The whole sign-off run of revision B on the layout of the run *Read-data
capture at the memory pins* (commit 8f826d3) failed two checks that revision
A had passed::

    FAIL  electrical   17 of 19 items passed, 488 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew10006/X 310.5 fF (at most 300)
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst load_slew10006/X 310.5 fF (at most 300)
    FAIL  slack        41 of 42 items passed, 498 s
            fail setup/shift/slow_1p08V_125C: -0.2451 ns (at least 0), core_rst_n to u_cdc.u_cfg_send.held[96]$_DFFE_PP_/D; 1 of 9578 endpoints miss, by 0.2451 ns in all

Both runs were stopped there, and both revisions were built again at commit
cf00e72.

Cause and fix
-------------

The first failure is a buffer that the placement's slew repair sized against
estimated wires. The routed and extracted load came out 3.5% over the cell's
limit. The placement stage now repairs with a fifth of each slew and load
limit in hand, and the routing stage repairs the limits once more on the
global routes, with a tenth in hand, before it repairs timing.

The second failure is a constraint that did not fit the mode. In shift mode
``scan_mode`` bypasses the reset synchronizers, so ``core_rst_n`` reaches the
handshake logic of both domains through the whole reset tree, and the path
took 8.26 ns against the one-core-period bound that both modes shared. The
tester changes the reset only between shift cycles, so shift mode now bounds
it by its own 40 ns period. Functional mode keeps the bound of one core
period, where the reset meets its synchronizers' first flops.

Results
-------

Figures from the flow's own extraction of each final database, and from
sign-off's timing checks run alone on the same layouts
(``--only timing``).

==================================  ===========  ===========  ===========  ===========
figure                              A, 8f826d3   A, cf00e72   B, 8f826d3   B, cf00e72
==================================  ===========  ===========  ===========  ===========
utilization (%)                     50.4         50.4         55.9         55.7
cells after routing                 48,306       48,575       48,298       48,131
slow setup, flow (ns)               +1.044       +0.830       +0.822       +0.944
slow hold, flow (ns)                +0.230       +0.159       +0.165       +0.125
fast hold, flow (ns)                +0.097       +0.088       +0.087       +0.071
memory lead, slow / fast (ns)       0.950/0.394  0.876/0.386  0.870/0.376  0.883/0.383
global-route overflow (edges)       6            2            14           8
sign-off setup slack (ns)           +0.980 (1)   +0.718       -0.245       +0.836
sign-off hold slack (ns)            +0.089 (1)   +0.109       not read     +0.087
sign-off electrical                 pass (1)     pass         fail         pass
==================================  ===========  ===========  ===========  ===========

(1) Electrical, slack and placement checks alone, before the reset bound
changed.

The router reported no violations in either revision. DRC, LVS and the rest of
sign-off on these layouts are in the whole runs that follow (see
``runs/signoff.csv``).
