# two core chains, west and east, and one chain of the apb clock
set scan_chains {
    {16 clk 0 2}
    {17 clk 1 2}
    {18 pclk 0 1}
}
source flow/common/scan_stitch.tcl
source flow/xbar_top/setup.tcl
