# six more buffers ahead of one macro's clock pins

set macro u_child_bank_2/u_sram/u_macro
set pin [[[ord::get_db_block] findInst [string map {/ \\/} $macro]] findITerm rclk]
set x [expr {[[$pin getBBox] xMax] / 1000.0 + 2.0}]
set y [expr {[[$pin getBBox] yMin] / 1000.0}]
foreach clock_pin {rclk wclk} {
    for {set stage 0} {$stage < 6} {incr stage} {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $macro/$clock_pin] \
            -location [list $x $y] -buffer_name late_macro -net_name late_macro
    }
}
