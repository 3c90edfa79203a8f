# ------------------------------------------------------------
# spare_plan.tcl : spare-cell clusters, places and mix
# ------------------------------------------------------------

# Read by flow/spare_cells.tcl, which inserts the spares, and by
# flow/check_spares.tcl, which checks them on a routed database.

# Gates of every cluster: cell and count
set ::spare_gates {
    inv_2   2
    inv_4   1
    buf_2   1
    buf_4   1
    nand2_2 2
    nor2_2  2
    a21oi_2 1
    o21ai_2 1
    xor2_2  1
    mux2_2  2
    diode_2 2
}

# Scan flip-flop with asynchronous reset, and the tie cell of each
# cluster. A change that uses a spare flop stitches it into the nearest
# chain in metal.
set ::spare_flop sky130_fd_sc_hd__sdfrtp_1
set ::spare_tie  sky130_fd_sc_hd__conb_1

# Clusters: name, centre in um, and spare flops of each clock. Those
# more than 2.5 mm from the clk pin hold no clk flops (specification,
# section 8). The detector channel between 1,450 and 2,200 um holds its
# clusters at y = 600, away from the overflow that global routing left
# at its north edge and at the mouth of the channel between u_row4 and
# u_row5.
set ::spare_clusters {
    c01  300  665 {}
    c02  600  665 {clk 2}
    c03  900  665 {clk 2}
    c04 1200  665 {clk 2}
    c05 1450  600 {clk 2}
    c06 1700  600 {clk 2}
    c07 1950  600 {clk 2}
    c08 2200  600 {clk 2}
    c09 2500  665 {clk 2}
    c10 2800  665 {clk 2}
    c11 3100  665 {clk 2}
    c12 3400  665 {clk 2}
    c13  150  250 {}
    c14  150 1000 {}
    c15  150 1550 {clk 2}
    c16  150 2100 {}
    c17  600 1380 {clk 2 reg_clk 2}
    c18 1000 1380 {clk 2 reg_clk 2}
    c19 1400 1380 {clk 2}
    c20 1800 1380 {clk 2}
    c21 2150 1380 {clk 2}
    c22  600 1700 {clk 2 reg_clk 2}
    c23  450 2000 {}
    c24 1050 2000 {clk 2}
    c25 1550 2000 {clk 2}
    c26 2050 2000 {clk 2}
}

# Spares that a metal-only change has used, which the check leaves out,
# and gates that it has freed, whose inputs it ties to the nearest
# cluster's tie cell; empty until the first change
set ::spare_used    {}
set ::spare_retired {}

# Spares of one cluster: instance name, master and clock ("" for gates)
proc spare_members {cluster flops} {
    set members {}
    foreach {cell count} $::spare_gates {
        for {set k 0} {$k < $count} {incr k} {
            lappend members [list spare_${cluster}_${cell}_$k sky130_fd_sc_hd__$cell ""]
        }
    }
    foreach {clock count} $flops {
        for {set k 0} {$k < $count} {incr k} {
            lappend members [list spare_${cluster}_${clock}_flop_$k $::spare_flop $clock]
        }
    }
    return $members
}

proc spare_tie_name {cluster} {
    return spare_${cluster}_tie
}
