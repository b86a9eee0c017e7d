top_signoff_1: first sign-off run of the routed top
===================================================

The run of ``signoff/slp_top.toml`` on the layout of top_route_1 stopped at its
timing checks: the configuration takes the partition's abstract and timing views
from the placed block, whose pins lie elsewhere than those of the routed block
that the top was routed against, and the extracted parasitics could not be read::

    [ERROR STA-1670] .../parasitics/SS.spef line 503341, syntax error

That run was stopped. A second run read a copy of the configuration
(``build/route/config/slp_top.toml``) that differs only in the partition's LEF
and Liberty files, taken from ``build/handoff``, with its own out folder. It had
not ended when this record was written; the lines below are its checks so far.

======================  =======  ==================================================
check                   state    finding
======================  =======  ==================================================
routing                 open     245 router markers (M6, M7, V6), 68 shorts
lvs                     open     68 shorts, the same places as the router markers
slack                   open     setup func SS -151 ps (u_scaler), 99 endpoints;
                                 shift outputs -411 ps; hold shift SS -223 ps
                                 (register port to config), 319 endpoints
equiv, rtl              open     128 partition scan inputs differ; 176 registers
                                 undecided behind them
crossings               open     lockup_89_end (cfg_clk) to u_part5.scan_in[9]
sdc                     fail     the layout set's scan outputs have no 200 ps
                                 budget in func and capture
clocks, electrical      fail     pending rows only
constrained, bench      pass
======================  =======  ==================================================

drc, ir, power, levels and the rest had not reported. The level check cannot
pass while the partition's run fails (part_signoff_1).
