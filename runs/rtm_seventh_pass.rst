Seventh full pass: the clock as one structure through both levels
=================================================================

Run 49 rebuilt both levels from synthesis with the clock planned again (Specification, Clocks),
after the plan was reviewed (design review, R19 to R29). Clock arrivals quoted as nominal are at
SS without derates; insertion and skew as specified carry the constraints' 5% derates and the
common-path credit.

Where run 48's clock went wrong
-------------------------------

Run 48's databases were traced net by net, at the clock-tree stage (placement estimate with the
clock wires at M5's resistance) and routed (extracted), with a script outside the flow that
reads each clock net's driver, loads, arrivals and slew.

The bank's tree of run 45 spanned 234.3 to 285.0 ps at the tree stage and 230.0 to 300.2 ps
routed, with the top's BUFx24 driving its clock pin. The gated fill-line halves (256 registers
each) and the return gate's 519 registers each hung below one gate on a tree of their own that
crossed the 100 um fill strip: the level under each gate was a net of 96 to 112 um with ten
loads, 56 to 75 ps of slew at SS on the estimate and up to 161 ps routed, and whole gated groups
moved by up to 23 ps between the two. The balance after the tree put its delay ahead of the
tree's root branch for the ungated group, which delayed every gate behind it as well.

At the top, the trunk came out about 10 ps earlier routed than estimated, the same on every
branch, so it added no spread. The spread came from below the taps, where groups of the tree
builder moved by -25 to +48 ps between the tree stage and the routed database (the front's
stack gate, ``u_front.u_freeze.u_stack_gate``: its gate's clock input arrived 29 ps later
routed). The 125 clock nets over 60 ps of slew at TT after routing (1,438 loads; sign-off counted
1,040 pins) were all the builder's:

- leaves of up to 18 registers within 30 um whose driver stood at the builder's branch point, up
  to 60 um away (``u_front.u_freeze.g_entry[15]``: 88 um in all, 117 ps at SS on the estimate,
  129 ps at TT routed),
- upper levels across the spine (``clknet_1_0__leaf_clk_core_net``: ten loads over 158 um,
  125 ps at SS on the estimate, 145 ps at TT routed).

Most were over the limit at the tree stage already; the stage's repair had not touched them.

Changes
-------

- Clock gates cloned by location (``flow/clock_gates.tcl``): in the bank, a gate with more than
  32 registers or wider than 40 um gets one clone for each near-equal patch (14 gates, 126
  clones); at the top, patches of 16 registers within 20 um, every gate an ICGx5 that drives its
  patch with no tree below it (71 gates, 731 clones).
- Bank: the tree builder balances levels between gated and ungated sinks, and delay cells ahead
  of every leaf driver, gate clone and SRAM clock buffer bring each leaf's mean to the latest
  leaf's (``flow/cts.tcl``).
- Top: the trunk from the port to the die centre and down each leg on a non-default rule of
  twice the width and spacing; at the end of each leg, at one depth, the two bank pin drivers,
  the two spine taps and a tap for the top's own registers of that half; clock wires over
  100 um repeated; leaf drivers moved to their registers; every tap tree's leaves brought to its
  latest leaf (``flow/clock_top.tcl``).
- Window 510 to 550 ps nominal at SS on the tree stage's estimate.
- The top repairs hold in the functional mode with its 25 ps margin, then the shift paths with
  10 ps (``flow/cts.tcl``, ``flow/grt.tcl``).
- The tree builder's non-default rules come off at global route at both levels; the trunk keeps
  its own.
