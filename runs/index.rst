====
Runs
====

The table below lists the runs that decided something, newest last. Timing
is setup at SS with 5% OCV, uncertainty, scan flops and clock gates on ideal
clocks, from the placed database. No level is routed yet, so overflow and
DRC counts do not exist. Area is the placed standard-cell area without
macros.

==========  ==========  ===========  =========  ==========  =====  ========  ===  ==============  ==========================
Run         Level       Stage        WNS (ps)   TNS (ps)    Hold   Overflow  DRC  Cell area um2   Record
==========  ==========  ===========  =========  ==========  =====  ========  ===  ==============  ==========================
p1          queue_bank  place        +52        0           --     --        --   11,103          layout_first_placement
p1          flit_check  place        -97        -20,176     --     --        --   18,233          layout_first_placement
p1          rxtl        place        -583       -184,310    --     --        --   (18,200 cells)  layout_first_placement
p2          queue_bank  place        +55        0           --     --        --   11,103          trial_netlist
p2          flit_check  place        +6         0           --     --        --   18,233          trial_netlist
p2          rxtl        place        -846       -247,694    --     --        --   2,476           trial_netlist
==========  ==========  ===========  =========  ==========  =====  ========  ===  ==============  ==========================

Hold is not judged before the clock tree is built.
