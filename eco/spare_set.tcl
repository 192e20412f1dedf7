# Cells of a spare cluster

# Kind, master, count and the value that ties each input
# The flip-flop's clock, data and scan pins are tied low and its reset high,
# so that it stays off the tree and out of reset until a fix uses it. The
# values are chosen so that the 8 high and 24 low loads fill one tie-high and
# three tie-low cells of eight loads each. Diodes stay open until a fix joins
# one to a net.
set spare_set {
    inv   sg13g2_inv_1     2 {A 0}
    nand2 sg13g2_nand2_1   2 {A 1 B 1}
    nor2  sg13g2_nor2_1    2 {A 0 B 0}
    a21oi sg13g2_a21oi_1   1 {A1 0 A2 0 B1 0}
    o21ai sg13g2_o21ai_1   1 {A1 1 A2 1 B1 1}
    a22oi sg13g2_a22oi_1   1 {A1 0 A2 0 B1 0 B2 0}
    mux2  sg13g2_mux2_1    1 {A0 0 A1 0 S 0}
    xor2  sg13g2_xor2_1    1 {A 0 B 0}
    buf2  sg13g2_buf_2     1 {A 0}
    buf4  sg13g2_buf_4     1 {A 0}
    flop  sg13g2_sdfrbpq_1 1 {CLK 0 D 0 SCD 0 SCE 0 RESET_B 1}
    diode sg13g2_antennanp 2 {}
}
set spare_ties {0 {sg13g2_tielo L_LO} 1 {sg13g2_tiehi L_HI}}
set spare_tie_fanout 8

# Ties of a cluster: value, count
proc spare_tie_counts {} {
    set loads [dict create 0 0 1 0]
    foreach {kind master count pins} $::spare_set {
        foreach {pin value} $pins {
            dict incr loads $value $count
        }
    }
    set counts {}
    dict for {value total} $loads {
        lappend counts $value [expr {($total + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    }
    return $counts
}
