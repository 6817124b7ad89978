# Kunene-RTI row of four timed flat

set top kunene_rti
set script [file normalize [info script]]
set streams {triangle tri node node}
set clocks {core_clk s_axi_aclk}

# Cluster clock branch
# Every copy takes each clock from the row's clock port through a buffer of
# its own and an M5 wire to its pin, as a cluster tree ends. The buffer is the
# driver that the block's constraints assume at their clock ports. The wire
# takes the platform's M5 figures (19.3 ohm and 0.172 fF a micron) over 40 um
# from the channel north of the row to the pin. Odd copies see core_clk and
# s_axi_aclk later by the spread, so every seam meets it once each way.
set model {
    buffer          BUFx4_ASAP7_75t_L
    wire_length     40.0
    wire_resistance 19.3
    wire_capacitance 0.172
    wire_segments   4
    spread          10.0
}

# Pass limits in ps
# Hold inside every copy and at every seam must keep the specification's
# hold margin, hold_floor. No copy may lose more than hold_penalty of hold or
# setup_penalty of setup inside it against the block alone. Each branch must
# reach its copy as the model declares within branch_tolerance, and with the
# declared skew taken off the three seams must agree within seam_tolerance.
# The gap to own-seam's figure is reported, not judged: on release 2.1's
# layout the flat seam read 10 to 21 ps under the views, beyond the 20 ps
# that two ports' view tolerance would explain (runs/row_timing.rst).
set limits {
    hold_floor       6.0
    hold_penalty     1.0
    setup_penalty    2.0
    branch_tolerance 0.5
    seam_tolerance   1.0
}

proc library_files {platform corner} {
    set files {}
    set releases {INVBUF 220122.lib.gz SIMPLE 211120.lib.gz AO 211120.lib.gz OA 211120.lib.gz SEQ 220123.lib}
    foreach flavour {RVT LVT SLVT} {
        dict for {group release} $releases {
            lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$release
        }
    }
    lappend files $platform/lib/NLDM/fakeram7_64x256.lib $platform/lib/NLDM/fakeregfile_128x64.lib
    return $files
}

if {[info exists ::env(ROW_SESSION)]} {
    lassign $::env(ROW_SESSION) kind mode corner period
    set folder $::env(ROW_DIR)
    set results $folder/results.tsv
    set rows {}

    # Read the corner
    foreach file [library_files $::env(ROW_PLATFORM) $corner] {
        if {![file readable $file]} { error "row_timing: library $file is missing" }
        read_liberty $file
    }
    with_output_to_variable units { report_units }
    if {![regexp {time\s+1ps} $units]} { error "row_timing: the $corner libraries do not give times in ps" }

    # Read the netlist and its parasitics
    # The flow's SPEF is read once for every copy, under its instance.
    read_verilog $::env(ROW_NETLIST)
    if {$kind eq "block"} {
        link_design $top
        read_spef $::env(ROW_SPEF)
        set copies {block}
    } else {
        read_verilog $::env(ROW_ROW_NETLIST)
        link_design ${top}_row
        set copies {}
        for {set copy 0} {$copy < $::env(ROW_COPIES)} {incr copy} {
            read_spef -path copy$copy $::env(ROW_SPEF)
            lappend copies $copy
        }
        read_spef $::env(ROW_ROW_SPEF)
    }
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        error "row_timing: no parasitic annotation summary:\n$text"
    }
    lappend rows [join [list annotation $unannotated] \t]

    # Apply the block's constraints
    set ::clock_tree_built 1
    if {$mode eq "func"} { set ::env(CORE_PERIOD_PS) $period }
    set sdc $::env(ROW_SDC_DIR)/$top.$mode.sdc
    if {![file readable $sdc]} { error "row_timing: constraints $sdc are missing" }
    if {$kind eq "block"} {
        read_sdc $sdc
        set_propagated_clock [all_clocks]
        foreach clock $clocks {
            set reference [dict create {*}[at_mean_arrival $clock]]
            if {![dict exists $reference -reference_pin]} { error "row_timing: no reference register for $clock" }
            lappend rows [join [list reference $clock [get_full_name [dict get $reference -reference_pin]]] \t]
        }
    } else {
        # Record the constraint commands
        # The file runs in an interpreter of its own that records each
        # command with its objects, so that every copy gets them under its
        # instance. A command that is not listed here stops the check.
        set channel [open $sdc]
        set constraints [read $channel]
        close $channel
        set reader [interp create]
        $reader eval {
            set ::recorded {}
            proc source {args} { return {} }
            proc get_ports {args} { list ports [lindex $args end] }
            proc get_clocks {args} { list clocks [lindex $args end] }
            proc get_lib_cells {args} { list lib_cells [lindex $args end] }
            proc all_inputs {args} { list inputs }
            proc at_mean_arrival {clock} { list -clock $clock -reference_pin [list reference $clock] }
            foreach command {create_clock set_clock_uncertainty set_case_analysis set_timing_derate set_driving_cell
                set_load set_input_delay set_output_delay set_max_delay set_false_path} {
                proc $command {args} [format { lappend ::recorded [list %s $args] } $command]
            }
            proc unknown {args} { error "no mapping for [lindex $args 0]" }
        }
        if {$mode eq "func"} { $reader eval [list set ::env(CORE_PERIOD_PS) $period] }
        if {[catch { $reader eval $constraints } message]} { error "row_timing: $sdc stops in the row: $message" }
        set recorded [$reader eval { set ::recorded }]
        interp delete $reader

        # Read the reference registers of the block alone
        set references {}
        foreach {clock pin} $::env(ROW_REFERENCES) { dict set references $clock $pin }

        # Map a recorded object to one copy
        # Clock ports become the row's clock ports. Seam ports match no row
        # port, so their budgets and loads fall away.
        proc map_object {object copy} {
            global clocks references
            switch -- [lindex $object 0] {
                ports {
                    set names {}
                    foreach pattern [lindex $object 1] {
                        lappend names [expr {$pattern in $clocks ? $pattern : "copy${copy}_$pattern"}]
                    }
                    return [get_ports -quiet $names]
                }
                inputs { return [concat [get_ports -quiet "copy${copy}_*" -filter "direction == input"] [get_ports $clocks]] }
                clocks { return [get_clocks [lindex $object 1]] }
                lib_cells { return [get_lib_cells [lindex $object 1]] }
                reference { return [get_pins copy$copy/[dict get $references [lindex $object 1]]] }
            }
            error "row_timing: can't map the object $object"
        }

        # Replay the constraints
        # A command on ports is given once for each copy, any other once.
        set given 0
        foreach entry $recorded {
            lassign $entry command arguments
            set per_copy 0
            foreach word $arguments {
                if {[lindex $word 0] in {ports inputs reference} && [llength $word] <= 2} { set per_copy 1 }
            }
            if {$command eq "create_clock"} { set per_copy 0 }
            foreach copy [expr {$per_copy ? $copies : {0}}] {
                set mapped {}
                set empty 0
                foreach word $arguments {
                    if {[llength $word] == 2 && [lindex $word 0] in {ports clocks lib_cells reference}
                        || $word eq "inputs"} {
                        set objects [map_object $word $copy]
                        if {![llength $objects]} { set empty 1 }
                        lappend mapped $objects
                    } else {
                        lappend mapped $word
                    }
                }
                if {$empty} continue
                $command {*}$mapped
                incr given
            }
        }
        set_propagated_clock [all_clocks]
        puts "row_timing: [llength $recorded] commands of $sdc, $given given in the row"

        # Add the spread to the branch buffers
        # The file adds to the delay in force when it is read, so the timing
        # is brought up to date first. The derates then act on the sum.
        if {$::env(ROW_SDF) ne ""} {
            with_output_to_variable text { report_worst_slack -max }
            read_sdf $::env(ROW_SDF)
        }
        foreach entry $recorded {
            lassign $entry command arguments
            if {$command ne "set_timing_derate" || "-cell_delay" ni $arguments || [llength [lindex $arguments end]] != 1} continue
            foreach side {early late} {
                if {"-$side" in $arguments} { lappend rows [join [list derate $side [lindex $arguments end]] \t] }
            }
        }
    }
    with_output_to_variable text { check_setup -verbose -no_clock }
    if {[regexp {(\d+) unclocked register} $text -> unclocked]} { error "row_timing: $unclocked register clock pins have no clock" }
    lappend rows [join [list period core_clk [get_property [get_clocks core_clk] period]] \t]

    # Sort the registers by copy
    set starts {}
    set ends {}
    foreach pin [all_registers -clock_pins] {
        set copy [expr {$kind eq "block" ? "block" : [lindex [split [get_full_name $pin] /] 0]}]
        dict lappend starts [string map {copy {}} $copy] $pin
    }
    foreach pin [all_registers -data_pins] {
        set copy [expr {$kind eq "block" ? "block" : [lindex [split [get_full_name $pin] /] 0]}]
        dict lappend ends [string map {copy {}} $copy] $pin
    }

    # Measure the clock at each copy's pin
    # The pin's loads inside the copy give the arrival and slew, counted
    # from the row's clock port.
    foreach clock $clocks {
        set port [get_ports $clock]
        set port_times [lmap property {arrival_min_rise arrival_max_rise} { get_property $port $property }]
        foreach copy $copies {
            set net [expr {$kind eq "block" ? $clock : "copy$copy/$clock"}]
            set loads [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
            set loads [lmap pin $loads { if {[get_property $pin is_hierarchical]} continue; set pin }]
            if {[llength $loads] != 1} { error "row_timing: $net has [llength $loads] loads, not one clock root" }
            set load [lindex $loads 0]
            set values [lmap property {arrival_min_rise arrival_max_rise slew_min_rise slew_max_rise} {
                get_property $load $property
            }]
            lappend rows [join [list arrival $clock $copy {*}$port_times {*}$values [get_full_name $load]] \t]
        }
    }

    # Time the paths inside each copy
    foreach copy $copies {
        foreach check {hold setup} delay {min max} {
            set paths [find_timing_paths -path_delay $delay -from [dict get $starts $copy] -to [dict get $ends $copy] \
                -group_path_count 1]
            if {![llength $paths]} { error "row_timing: no $check path inside copy $copy" }
            set worst {}
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq {} || $slack < [lindex $worst 0]} {
                    set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
                }
            }
            lappend rows [join [list inside $copy $check {*}$worst] \t]
        }
    }

    # Time the seams
    if {$kind eq "row"} {
        foreach copy [lrange $copies 0 end-1] {
            set east [expr {$copy + 1}]
            foreach {stream prefix} $streams {
                set inputs [get_pins copy$east/${prefix}_in_*]
                foreach check {hold setup} delay {min max} {
                    set paths [find_timing_paths -path_delay $delay -from [dict get $starts $copy] -through $inputs \
                        -to [dict get $ends $east] -group_path_count 100000 -endpoint_path_count 1]
                    set worst {}
                    set endpoints {}
                    foreach path $paths {
                        set slack [get_property $path slack]
                        set endpoint [get_full_name [get_property $path endpoint]]
                        lappend endpoints $endpoint
                        if {$worst eq {} || $slack < [lindex $worst 0]} { set worst [list $slack $endpoint] }
                    }
                    set count [llength [lsort -unique $endpoints]]
                    if {$count != [llength $inputs]} {
                        error "row_timing: $check paths reach $count of the [llength $inputs] $stream inputs of copy $east"
                    }
                    lappend rows [join [list seam $copy $stream $check {*}$worst $count] \t]
                }
            }
        }
    }

    lappend rows end
    set channel [open $results.new w]
    puts $channel [join $rows \n]
    close $channel
    file rename -force $results.new $results
    exit
}

try {
    # Read the options
    # An arguments file holds more options, one or more a line, and lines
    # that start with # are comments.
    set usage "usage: tclsh scripts/row_timing.tcl --build DIR --seam TSV --out DIR --timer COMMAND --grades 'NAME:PS ...'\
        \[--platform DIR\] \[--corners LIST\] \[--jobs N\] \[--arguments FILE\] \[--spread PS\] \[--buffer CELL\]\
        \[--wire-length UM\] \[--wire-resistance OHM_PER_UM\] \[--wire-capacitance FF_PER_UM\] \[--branch-late COPY=PS\]..."
    set words $argv
    set options [dict create --corners {SS TT FF} --jobs 4 --platform /opt/orfs/flow/platforms/asap7]
    set late_branches {}
    while {[llength $words]} {
        set words [lassign $words name value]
        if {$value eq ""} { error $usage }
        switch -- $name {
            --build - --seam - --out - --timer - --grades - --platform - --corners - --jobs { dict set options $name $value }
            --arguments {
                if {![file readable $value]} { error "row_timing: arguments file $value is missing" }
                set channel [open $value]
                set lines [split [read -nonewline $channel] \n]
                close $channel
                set more {}
                foreach line $lines {
                    if {[string match #* [string trim $line]]} continue
                    lappend more {*}$line
                }
                set words [concat $more $words]
                puts "row_timing: arguments from $value: $more"
            }
            --buffer { dict set model buffer $value }
            --spread - --wire-length - --wire-resistance - --wire-capacitance {
                if {![string is double -strict $value]} { error "row_timing: $name wants a number, not $value" }
                dict set model [string map {- _} [string range $name 2 end]] $value
            }
            --branch-late {
                if {![regexp {^(\d+)=(-?[\d.]+)$} $value -> copy delay]} { error "row_timing: can't read --branch-late $value" }
                dict set late_branches $copy $delay
            }
            default { error $usage }
        }
    }
    foreach name {--build --seam --out --timer --grades} {
        if {![dict exists $options $name]} { error $usage }
    }
    set build [file normalize [dict get $options --build]]
    set out [file normalize [dict get $options --out]]
    set timer [dict get $options --timer]
    set platform [dict get $options --platform]
    set corners [string toupper [dict get $options --corners]]
    set jobs [dict get $options --jobs]
    set sdc_dir [file join [file dirname [file dirname $script]] flow]
    set copies 4
    dict for {copy delay} $late_branches {
        if {$copy >= $copies} { error "row_timing: no copy $copy in a row of $copies" }
    }

    # Pair each grade with its core period
    set grades {}
    foreach grade [dict get $options --grades] {
        if {![regexp {^(\w+):(\d+(?:\.\d+)?)$} $grade -> name period]} { error "row_timing: can't read the grade '$grade'\n$usage" }
        dict set grades $name $period
    }
    if {![dict size $grades]} { error "row_timing: no grade given\n$usage" }

    # Check the inputs
    set netlist $build/finish/$top.v
    set spef $build/finish/$top.spef
    set seam_file [file normalize [dict get $options --seam]]
    foreach {what path} [list netlist $netlist parasitics $spef "own-seam table" $seam_file \
        "functional constraints" $sdc_dir/$top.func.sdc "shift constraints" $sdc_dir/$top.shift.sdc] {
        if {![file readable $path]} { error "row_timing: $what $path is missing" }
    }
    foreach corner $corners {
        if {$corner ni {SS TT FF}} { error "row_timing: unknown corner $corner" }
        foreach file [library_files $platform $corner] {
            if {![file readable $file]} { error "row_timing: library $file of corner $corner is missing" }
        }
    }
    file mkdir $out

    # Read own-seam's slacks
    set channel [open $seam_file]
    set lines [split [read -nonewline $channel] \n]
    close $channel
    if {[lindex $lines 0] ne [join {grade period_ps corner stream setup_slack_ps hold_slack_ps late_skew_ps early_skew_ps} \t]} {
        error "row_timing: $seam_file does not start with own-seam's header"
    }
    set own_seam {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        if {[llength $fields] != 8} { error "row_timing: can't read this line of $seam_file: $line" }
        lassign $fields grade period corner stream setup hold
        if {$corner eq "all"} continue
        foreach number [list $period $setup $hold] {
            if {![string is double -strict $number]} { error "row_timing: can't read this line of $seam_file: $line" }
        }
        dict set own_seam $grade $corner $stream [list $setup $hold $period]
    }
    dict for {grade period} $grades {
        foreach corner $corners {
            foreach {stream prefix} $streams {
                if {![dict exists $own_seam $grade $corner $stream]} {
                    error "row_timing: $seam_file has no $stream figure of $grade at $corner"
                }
            }
        }
    }

    # Read the block's ports
    set channel [open $netlist]
    set ports {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp "^module $top\\M" $line]} { set inside 1; continue }
        if {!$inside} continue
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            dict set ports $name [list $direction [string trim $range]]
        } elseif {[regexp {^\s*endmodule} $line] || [regexp {^\s*\w+\s+\\?\S+\s+\(} $line]} {
            break
        }
    }
    close $channel
    if {![dict size $ports]} { error "row_timing: no ports of $top in $netlist" }
    set seam_pairs {}
    foreach {stream prefix} $streams {
        foreach part {valid data} {
            set output ${prefix}_out_$part
            set input ${prefix}_in_$part
            if {![dict exists $ports $output] || ![dict exists $ports $input]} {
                error "row_timing: $netlist lacks $output or $input"
            }
            if {[lindex [dict get $ports $output] 1] ne [lindex [dict get $ports $input] 1]} {
                error "row_timing: $output and $input differ in width"
            }
            dict set seam_pairs $output $input
        }
    }
    foreach clock $clocks {
        if {[dict get $ports $clock] ne {input {}}} { error "row_timing: $netlist has no clock input $clock" }
    }
    puts "row_timing: $top has [dict size $ports] ports, [dict size $seam_pairs] of them stream outputs to the next copy"

    # Write the row netlist
    set buffer [dict get $model buffer]
    set spread [dict get $model spread]
    set lines [list "// Generated by scripts/row_timing.tcl from $netlist. Do not edit."]
    set row_ports $clocks
    set declarations [lmap clock $clocks { string cat "  input $clock;" }]
    set wires {}
    set cells {}
    for {set copy 0} {$copy < $copies} {incr copy} {
        set connections {}
        dict for {name entry} $ports {
            lassign $entry direction range
            if {$name in $clocks} {
                lappend wires "  wire copy${copy}_$name;"
                lappend cells "  $buffer ${name}_branch$copy (.A($name), .Y(copy${copy}_$name));"
                lappend connections ".$name\(copy${copy}_$name)"
            } elseif {[dict exists $seam_pairs $name] && $copy < $copies - 1} {
                lappend wires "  wire $range seam${copy}_$name;"
                lappend connections ".$name\(seam${copy}_$name)"
            } elseif {$name in [dict values $seam_pairs] && $copy > 0} {
                set output [lindex [dict keys $seam_pairs] [lsearch [dict values $seam_pairs] $name]]
                lappend connections ".$name\(seam[expr {$copy - 1}]_$output)"
            } else {
                lappend row_ports copy${copy}_$name
                lappend declarations "  $direction $range copy${copy}_$name;"
                lappend connections ".$name\(copy${copy}_$name)"
            }
        }
        lappend cells "  $top copy$copy ([join $connections {, }]);"
    }
    lappend lines "module ${top}_row ([join $row_ports {, }]);" {*}$declarations {*}$wires {*}$cells endmodule
    set row_netlist $out/${top}_row.v
    set channel [open $row_netlist w]
    puts $channel [join $lines \n]
    close $channel
    puts "row_timing: wrote $row_netlist, [llength $row_ports] row ports"

    # Write the branch wires
    # Each branch is a chain of equal RC sections from the buffer output to
    # the copy's clock pin, where the copy's own parasitics go on.
    set segments [dict get $model wire_segments]
    set length [dict get $model wire_length]
    set resistance [expr {[dict get $model wire_resistance] * $length / $segments}]
    set capacitance [expr {[dict get $model wire_capacitance] * $length / $segments}]
    set lines [list "*SPEF \"ieee 1481-1999\"" "*DESIGN \"${top}_row\"" "*PROGRAM \"scripts/row_timing.tcl\"" \
        "*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\"" "*DIVIDER /" "*DELIMITER :" "*BUS_DELIMITER \[\]" \
        "*T_UNIT 1 PS" "*C_UNIT 1 FF" "*R_UNIT 1 OHM" "*L_UNIT 1 HENRY" ""]
    for {set copy 0} {$copy < $copies} {incr copy} {
        foreach clock $clocks {
            set net copy${copy}_$clock
            set nodes [list ${clock}_branch$copy:Y]
            for {set index 1} {$index < $segments} {incr index} { lappend nodes $net:$index }
            lappend nodes copy$copy:$clock
            lappend lines "*D_NET $net [format %.4f [expr {$capacitance * $segments}]]" "*CONN" \
                "*I ${clock}_branch$copy:Y O" "*I copy$copy:$clock I" "*CAP"
            for {set index 1} {$index <= $segments} {incr index} {
                lappend lines "$index [lindex $nodes $index] [format %.4f $capacitance]"
            }
            lappend lines "*RES"
            for {set index 1} {$index <= $segments} {incr index} {
                lappend lines "$index [lindex $nodes [expr {$index - 1}]] [lindex $nodes $index] [format %.4f $resistance]"
            }
            lappend lines "*END" ""
        }
    }

    # Join the copies at the seams
    # Each copy's SPEF ends its stream nets at its own pin, and the timer
    # joins two networks only where they share a node. Without a joint the
    # east half of every seam net keeps its capacitance but loses its wire
    # delay, so each seam net gets a joint of negligible resistance between
    # the two pins that abut.
    for {set copy 0} {$copy < $copies - 1} {incr copy} {
        dict for {output input} $seam_pairs {
            set range [lindex [dict get $ports $output] 1]
            set bits {{}}
            if {[regexp {^\[(\d+):(\d+)\]$} $range -> msb lsb]} {
                set bits [lmap bit [lsearch -all [lrepeat [expr {$msb - $lsb + 1}] 0] 0] { string cat "\[" [expr {$bit + $lsb}] "\]" }]
            }
            foreach bit $bits {
                set west copy$copy:$output$bit
                set east copy[expr {$copy + 1}]:$input$bit
                lappend lines "*D_NET seam${copy}_$output$bit 0" "*CONN" "*I $west O" "*I $east I" "*CAP" "1 $west 0" \
                    "*RES" "1 $west $east 0.001" "*END" ""
            }
        }
    }
    set row_spef $out/${top}_row.spef
    set channel [open $row_spef w]
    puts $channel [join $lines \n]
    close $channel

    # Write the spread and the late branches
    # The spread and any late branch are added to the branch buffer's delay
    # at every corner.
    set offsets {}
    for {set copy 0} {$copy < $copies} {incr copy} {
        dict set declared $copy [expr {$copy % 2 ? $spread : 0.0}]
        dict set offsets $copy [expr {[dict get $declared $copy] + ([dict exists $late_branches $copy] ? [dict get $late_branches $copy] : 0.0)}]
    }
    set sdf ""
    if {[llength [lsearch -all -not -exact [dict values $offsets] 0.0]]} {
        set sdf $out/${top}_row_branches.sdf
        set lines [list "(DELAYFILE" "(SDFVERSION \"3.0\")" "(DESIGN \"${top}_row\")" "(PROGRAM \"scripts/row_timing.tcl\")" \
            "(TIMESCALE 1ps)"]
        dict for {copy offset} $offsets {
            if {$offset == 0} continue
            foreach clock $clocks {
                lappend lines "(CELL (CELLTYPE \"$buffer\") (INSTANCE ${clock}_branch$copy)" \
                    "  (DELAY (INCREMENT (IOPATH A Y ($offset:$offset:$offset) ($offset:$offset:$offset)))))"
            }
        }
        lappend lines ")"
        set channel [open $sdf w]
        puts $channel [join $lines \n]
        close $channel
    }
    puts [format "row_timing: branch %s with %.1f um of wire (%.0f ohm, %.2f fF), declared spread %.1f ps on the odd copies%s" \
        $buffer $length [expr {$resistance * $segments}] [expr {$capacitance * $segments}] $spread \
        [join [lmap {copy delay} $late_branches { format ", copy %d %+.1f ps late beyond the model" $copy $delay }] {}]]

    # Run the sessions side by side
    set session_limit 1800
    set ::env(ROW_PLATFORM) $platform
    set ::env(ROW_NETLIST) $netlist
    set ::env(ROW_ROW_NETLIST) $row_netlist
    set ::env(ROW_SPEF) $spef
    set ::env(ROW_ROW_SPEF) $row_spef
    set ::env(ROW_SDF) $sdf
    set ::env(ROW_COPIES) $copies
    set ::env(ROW_SDC_DIR) $sdc_dir
    proc session_folder {kind mode corner period} { return $::out/$kind/$mode.$period.$corner }
    proc session_output {folder channel log} {
        puts -nonewline $log [read $channel]
        if {![eof $channel]} return
        close $log
        fconfigure $channel -blocking 1
        if {[catch { close $channel } message]} { dict set ::session_errors $folder $message }
        incr ::running -1
        set ::session_done 1
    }
    proc run_sessions {sessions} {
        global timer script session_limit jobs
        set ::session_errors {}
        set ::running 0
        set queue $sessions
        while {[llength $queue] || $::running} {
            if {[llength $queue] && $::running < $jobs} {
                set queue [lassign $queue session]
                lassign $session kind mode corner period
                set folder [session_folder {*}$session]
                file mkdir $folder
                file delete $folder/results.tsv
                set ::env(ROW_SESSION) $session
                set ::env(ROW_DIR) $folder
                set ::env(ROW_REFERENCES) [expr {$kind eq "row" ? [dict get $::references "$mode $corner $period"] : {}}]
                puts "row_timing: $kind $mode $corner [expr {$mode eq "func" ? "$period ps" : ""}] started, log $folder/session.log"
                set log [open $folder/session.log w]
                set channel [open "|timeout $session_limit $timer $script 2>@1" r]
                fconfigure $channel -blocking 0
                fileevent $channel readable [list session_output $folder $channel $log]
                incr ::running
                continue
            }
            vwait ::session_done
        }
        set failed {}
        foreach session $sessions {
            set folder [session_folder {*}$session]
            if {![file exists $folder/results.tsv]} {
                set channel [open $folder/session.log]
                set tail [lrange [split [read -nonewline $channel] \n] end-5 end]
                close $channel
                lappend failed "the session $session failed, see $folder/session.log:\n[join $tail \n]"
            }
        }
        if {[llength $failed]} { error "row_timing: [join $failed \n]" }
    }

    # Read the results of a session
    proc read_results {session} {
        set file [session_folder {*}$session]/results.tsv
        set channel [open $file]
        set lines [split [read -nonewline $channel] \n]
        close $channel
        if {[lindex $lines end] ne "end"} { error "row_timing: $file is cut short" }
        set result {}
        foreach line [lrange $lines 0 end-1] {
            set fields [split $line \t]
            set numbers {}
            switch -- [lindex $fields 0]/[llength $fields] {
                annotation/2 { set numbers [lindex $fields 1]; dict set result annotation [lindex $fields 1] }
                period/3 { set numbers [lindex $fields 2]; dict set result period [lindex $fields 2] }
                derate/3 { set numbers [lindex $fields 2]; dict set result derate [lindex $fields 1] [lindex $fields 2] }
                reference/3 { dict set result reference [lindex $fields 1] [lindex $fields 2] }
                arrival/10 {
                    lassign $fields - clock copy port_min port_max arrival_min arrival_max slew_min slew_max pin
                    set numbers [list $port_min $port_max $arrival_min $arrival_max $slew_min $slew_max]
                    dict set result arrival $clock $copy [list [expr {$arrival_min - $port_min}] \
                        [expr {$arrival_max - $port_max}] $slew_min $slew_max $pin]
                }
                inside/6 {
                    lassign $fields - copy check slack start end
                    set numbers $slack
                    dict set result inside $copy $check [list $slack $start $end]
                }
                seam/7 {
                    lassign $fields - copy stream check slack end count
                    set numbers [list $slack $count]
                    dict set result seam $copy $stream $check [list $slack $end $count]
                }
                default { error "row_timing: can't read this line of $file: $line" }
            }
            foreach number $numbers {
                if {![string is double -strict $number]} { error "row_timing: can't read this line of $file: $line" }
            }
        }
        foreach key {annotation period arrival inside} {
            if {![dict exists $result $key]} { error "row_timing: $file has no $key lines" }
        }
        return $result
    }

    # Time the block alone, then the row
    # The row's port budgets take the reference registers that the block's
    # constraints chose, in the copy of each budget.
    set modes {}
    dict for {grade period} $grades { lappend modes [list func $period] }
    lappend modes [list shift [lindex [dict values $grades] 0]]
    set sessions {}
    foreach corner $corners {
        foreach pair $modes {
            lassign $pair mode period
            lappend sessions [list $mode $corner $period]
        }
    }
    set start [clock seconds]
    run_sessions [lmap session $sessions { list block {*}$session }]
    puts "row_timing: block sessions done in [expr {[clock seconds] - $start}] s"
    set references {}
    foreach session $sessions {
        lassign $session mode corner period
        set result [read_results [list block {*}$session]]
        dict set block $mode $corner $period $result
        if {![dict exists $result reference]} { error "row_timing: the block session $session gave no reference registers" }
        dict set references "$mode $corner $period" [dict get $result reference]
    }
    set start [clock seconds]
    run_sessions [lmap session $sessions { list row {*}$session }]
    puts "row_timing: row sessions done in [expr {[clock seconds] - $start}] s"
    foreach session $sessions {
        lassign $session mode corner period
        dict set row $mode $corner $period [read_results [list row {*}$session]]
    }

    # Compare each copy with the block alone
    # Hold does not depend on the period, so the functional hold of every
    # grade must agree, and the table gives it once.
    set failures {}
    set table [list [join {mode grade period_ps corner copy check block_ps row_ps penalty_ps limit_ps row_start row_end} \t]]
    foreach corner $corners {
        foreach pair $modes {
            lassign $pair mode period
            set grade [expr {$mode eq "func" ? [lindex [dict keys $grades] [lsearch [dict values $grades] $period]] : "both"}]
            set block_result [dict get $block $mode $corner $period]
            set row_result [dict get $row $mode $corner $period]
            if {[dict get $row_result annotation] > [dict get $block_result annotation] * $copies + 2 * $copies} {
                lappend failures "$mode $corner: the row has [dict get $row_result annotation] unannotated drivers,\
                    the block [dict get $block_result annotation]"
            }
            foreach check {hold setup} limit [list [dict get $limits hold_penalty] [dict get $limits setup_penalty]] {
                if {$check eq "hold" && $mode eq "func" && $period != [lindex $modes 0 1]} {
                    set first [dict get $row $mode $corner [lindex $modes 0 1]]
                    for {set copy 0} {$copy < $copies} {incr copy} {
                        set other [lindex [dict get $first inside $copy hold] 0]
                        set this [lindex [dict get $row_result inside $copy hold] 0]
                        if {abs($other - $this) > 0.01} {
                            lappend failures [format "%s %s copy %d hold %.2f ps at %s ps against %.2f ps at %s ps" \
                                $mode $corner $copy $this $period $other [lindex $modes 0 1]]
                        }
                    }
                    continue
                }
                set alone [lindex [dict get $block_result inside block $check] 0]
                for {set copy 0} {$copy < $copies} {incr copy} {
                    lassign [dict get $row_result inside $copy $check] slack start end
                    set penalty [expr {$alone - $slack}]
                    set verdict ok
                    if {$penalty > $limit} {
                        set verdict FAIL
                        lappend failures [format "%s %s %s copy %d %s inside %.2f ps, %.2f ps under the block alone (limit %.1f ps)" \
                            $mode $grade $corner $copy $check $slack $penalty $limit]
                    }
                    if {$check eq "hold" && $slack < [dict get $limits hold_floor]} {
                        set verdict FAIL
                        lappend failures [format "%s %s copy %d hold inside %.2f ps, under the margin of %.1f ps" \
                            $mode $corner $copy $slack [dict get $limits hold_floor]]
                    }
                    lappend table [join [list $mode [expr {$check eq "hold" ? "both" : $grade}] [expr {$check eq "hold" ? "-" : $period}] \
                        $corner copy$copy $check [format %.3f $alone] [format %.3f $slack] [format %.3f $penalty] $limit $start $end] \t]
                    puts [format "row_timing: %-5s %-15s %s copy %d %-5s inside %8.2f ps, alone %8.2f ps, penalty %+6.2f ps %s" \
                        $mode [expr {$check eq "hold" ? "both" : $grade}] $corner $copy $check $slack $alone $penalty $verdict]
                }
            }
        }
    }

    # Check the branches against the model
    # Each copy's clock must reach its root as copy 0's does, later by the
    # declared spread alone, which the derates scale like any cell delay.
    proc declared_offsets {result copy} {
        set spread [dict get $::declared $copy]
        list [expr {$spread * [dict get $result derate early]}] [expr {$spread * [dict get $result derate late]}]
    }
    set branch_rows [list [join {mode period_ps corner clock copy early_ps late_ps declared_early_ps declared_late_ps block_early_ps block_late_ps pin_slew_ps block_slew_ps result} \t]]
    foreach corner $corners {
        foreach pair $modes {
            lassign $pair mode period
            set row_result [dict get $row $mode $corner $period]
            set block_result [dict get $block $mode $corner $period]
            foreach side {early late} {
                if {![dict exists $row_result derate $side]} { error "row_timing: the row session $mode $corner gave no $side derate" }
            }
            foreach clock $clocks {
                lassign [dict get $row_result arrival $clock 0] early_base late_base
                lassign [dict get $block_result arrival $clock block] block_early block_late block_slew_min block_slew
                for {set copy 0} {$copy < $copies} {incr copy} {
                    lassign [dict get $row_result arrival $clock $copy] early late slew_min slew
                    lassign [declared_offsets $row_result $copy] declared_early declared_late
                    set verdict ok
                    foreach side {early late} base [list $early_base $late_base] value [list $early $late] \
                        offset [list $declared_early $declared_late] {
                        set off [expr {$value - $base - $offset}]
                        if {abs($off) > [dict get $limits branch_tolerance]} {
                            set verdict FAIL
                            lappend failures [format "%s %s %s %s branch of copy %d arrives %+.2f ps %s off the model" \
                                $mode $period $corner $clock $copy $off $side]
                        }
                    }
                    lappend branch_rows [join [list $mode $period $corner $clock copy$copy {*}[lmap value \
                        [list $early $late $declared_early $declared_late $block_early $block_late $slew $block_slew] {
                            format %.3f $value
                        }] $verdict] \t]
                    if {$clock eq "core_clk" && $copy == 0} {
                        puts [format "row_timing: %-5s %s core_clk root of copy 0 at %.2f to %.2f ps from the row port, slew %.1f ps; block alone %.2f to %.2f ps, slew %.1f ps" \
                            $mode $corner $early $late $slew $block_early $block_late $block_slew]
                    }
                }
            }
        }
    }

    # Check the seams
    # A later east clock costs hold and gives setup. With the declared skew
    # between the two branches and one branch's own derate spread taken off,
    # every seam of the row must give the same slack. The rest against
    # own-seam, which times the views with one ideal clock at both pins, is
    # the gap between the views and the extracted copies.
    set seam_rows [list [join {mode grade period_ps corner from to stream check own_seam_ps declared_skew_ps branch_spread_ps expected_ps row_ps difference_ps result row_end} \t]]
    set grade_names [dict keys $grades]
    foreach corner $corners {
        foreach pair $modes {
            lassign $pair mode period
            set row_result [dict get $row $mode $corner $period]
            set grade [expr {$mode eq "func" ? [lindex $grade_names [lsearch [dict values $grades] $period]] : [lindex $grade_names 0]}]
            set label [expr {$mode eq "func" ? $grade : "shift"}]
            lassign [dict get $row_result arrival core_clk 0] early_base late_base
            set branch_spread [expr {$late_base - $early_base}]
            foreach {stream prefix} $streams {
                foreach check {hold setup} {
                    set normals {}
                    for {set copy 0} {$copy < $copies - 1} {incr copy} {
                        set east [expr {$copy + 1}]
                        lassign [declared_offsets $row_result $copy] west_early west_late
                        lassign [declared_offsets $row_result $east] east_early east_late
                        lassign [dict get $own_seam $grade $corner $stream] own_setup own_hold own_period
                        if {$check eq "hold"} {
                            set own $own_hold
                            set skew [expr {$east_late - $west_early}]
                        } else {
                            set own [expr {$own_setup + [dict get $row_result period] - $own_period}]
                            set skew [expr {$west_late - $east_early}]
                        }
                        set expected [expr {$own - $skew - $branch_spread}]
                        lassign [dict get $row_result seam $copy $stream $check] slack end count
                        set difference [expr {$slack - $expected}]
                        lappend normals [list [expr {$slack + $skew}] $copy]
                        set verdict ok
                        set floor [expr {$check eq "hold" ? [dict get $limits hold_floor] : 0.0}]
                        if {$slack < $floor} {
                            set verdict FAIL
                            lappend failures [format "%s %s seam copy %d to %d %s %s %.2f ps, under %.1f ps" \
                                $label $corner $copy $east $stream $check $slack $floor]
                        }
                        lappend seam_rows [join [list $mode $grade $period $corner copy$copy copy$east $stream $check \
                            {*}[lmap value [list $own $skew $branch_spread $expected $slack $difference] { format %.3f $value }] $verdict $end] \t]
                        puts [format "row_timing: %-5s %-15s %s seam %d to %d %-8s %-5s %8.2f ps, own-seam %8.2f ps, declared skew %5.2f ps, branch %5.2f ps, off %+6.2f ps %s" \
                            $mode $label $corner $copy $east $stream $check $slack $own $skew $branch_spread $difference $verdict]
                    }
                    set ranked [lsort -real -index 0 $normals]
                    set low [lindex $ranked 0]
                    set high [lindex $ranked end]
                    if {[lindex $high 0] - [lindex $low 0] > [dict get $limits seam_tolerance]} {
                        lappend failures [format "%s %s %s %s: seam copy %d to %d is %.2f ps under seam copy %d to %d with the declared skew taken off" \
                            $label $corner $stream $check [lindex $low 1] [expr {[lindex $low 1] + 1}] \
                            [expr {[lindex $high 0] - [lindex $low 0]}] [lindex $high 1] [expr {[lindex $high 1] + 1}]]
                    }
                }
            }
        }
    }

    # Write the summary
    # Each line splits the worst seam against own-seam into the declared
    # skew, the derate spread of the branch and what remains, which is the
    # gap between the views and the extracted block.
    set lines [list "# Generated by scripts/row_timing.tcl from $netlist and $seam_file" \
        [format "branch: %s, %.1f um of wire at %.1f ohm and %.3f fF a micron, declared spread %.1f ps on copies 1 and 3%s" \
            $buffer $length [dict get $model wire_resistance] [dict get $model wire_capacitance] $spread \
            [join [lmap {copy delay} $late_branches { format ", copy %d %+.1f ps beyond the model" $copy $delay }] {}]] ""]
    foreach corner $corners {
        foreach pair $modes {
            lassign $pair mode period
            set label [expr {$mode eq "func" ? "func $period ps" : "shift"}]
            set row_result [dict get $row $mode $corner $period]
            set block_result [dict get $block $mode $corner $period]
            lassign [dict get $row_result arrival core_clk 0] early late slew_min slew
            lassign [dict get $block_result arrival core_clk block] block_early block_late block_slew_min block_slew
            set penalties {}
            foreach check {hold setup} {
                set alone [lindex [dict get $block_result inside block $check] 0]
                set worst [tcl::mathfunc::max {*}[lmap copy [lrange [dict keys [dict get $row_result inside]] 0 end] {
                    expr {$alone - [lindex [dict get $row_result inside $copy $check] 0]}
                }]]
                lappend penalties [format "%s %.2f ps alone, penalty at most %+.2f ps" $check $alone $worst]
            }
            lappend lines [format "%s %s: inside the copies %s; core_clk root slew %.1f ps in the row, %.1f ps alone" \
                $label $corner [join $penalties {, }] $slew $block_slew]
            foreach check {hold setup} {
                set worst {}
                foreach entry [lrange $seam_rows 1 end] {
                    set fields [split $entry \t]
                    if {[lindex $fields 0] ne $mode || [lindex $fields 2] ne $period || [lindex $fields 3] ne $corner
                        || [lindex $fields 7] ne $check} continue
                    if {$worst eq {} || [lindex $fields 12] < [lindex $worst 12]} { set worst $fields }
                }
                lassign $worst - - - - from to stream - own skew branch expected slack difference
                lappend lines [format "  seam %s worst %.2f ps (%s to %s, %s) = own-seam %.2f ps - declared skew %.2f ps - branch derate spread %.2f ps %+.2f ps of view gap" \
                    $check $slack $from $to $stream $own $skew $branch $difference]
            }
        }
    }
    set channel [open $out/row_summary.txt w]
    puts $channel [join $lines \n]
    close $channel
    puts [join [lrange $lines 1 end] \n]

    # Write the tables
    foreach {file lines} [list row_inside.tsv $table row_branches.tsv $branch_rows row_seams.tsv $seam_rows] {
        set channel [open $out/$file w]
        puts $channel [join $lines \n]
        close $channel
    }
    puts "row_timing: wrote $out/row_inside.tsv, $out/row_branches.tsv, $out/row_seams.tsv and $out/row_summary.txt"
} on error message {
    puts $message
    puts "row_timing: FAIL, the check could not run"
    exit 2
}

# Give the verdict
if {[llength $failures]} {
    foreach failure $failures { puts "row_timing: FAIL $failure" }
    puts "row_timing: FAIL, [llength $failures] failing"
    exit 1
}
puts "row_timing: PASS, every copy and seam within the hold margin and the penalty limits, every branch and seam as the model declares"
