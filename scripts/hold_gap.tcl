# Hold slack of the flow against sign-off

proc fail {message} {
    puts "hold_gap: FAIL $message"
    exit 1
}

proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}

proc lookup {table key default} {
    expr {[dict exists $table $key] ? [dict get $table $key] : $default}
}

set corner_tags {slow SS typical TT fast FF}
set classes {macro scan sync port stream other}
set class_titles {
    macro  "macro inputs"
    scan   "scan hops"
    sync   "synchronizers"
    port   "ports"
    stream "stream stage pairs"
    other  "other"
}

# Sort an endpoint into its class
# The order matches scripts/hold_cells.tcl: macro pins, scan inputs,
# synchronizer inputs, port paths, paths inside the stream pipe, the rest.
proc endpoint_class {end start end_on_macro end_is_port start_is_port} {
    regexp {^(.*)/([^/]+)$} $end -> end_inst end_pin
    if {$end_on_macro} { return macro }
    if {!$end_is_port && $end_pin eq "SI"} { return scan }
    if {!$end_is_port && $end_pin eq "D" && [regexp {(^|\.)u_[A-Za-z0-9_]+_sync\.(meta|q)\$} $end_inst]} { return sync }
    if {$end_is_port || $start_is_port} { return port }
    if {[string match u_stream_pipe.* $end] && [string match u_stream_pipe.* $start]} { return stream }
    return other
}

# Time one set-up inside the timer
# Under tclsh the script drives one such session after another, further
# down. With a single corner no corner is defined, as in sign-off.
if {[info commands sta::find_timing_paths] ne ""} {
    set run [setting HOLD_GAP_RUN ""]
    set out [setting HOLD_GAP_OUT ""]
    set layout [setting HOLD_GAP_LAYOUT ""]
    set corners [setting HOLD_GAP_CORNERS "slow fast"]
    set spef [setting HOLD_GAP_SPEF ""]
    set spef_mode [setting HOLD_GAP_SPEF_MODE once]
    set order [setting HOLD_GAP_ORDER sdc_first]
    set seq_dir [setting HOLD_GAP_SEQ_DIR ""]
    set all_vt [setting HOLD_GAP_ALL_VT 0]
    set session [setting HOLD_GAP_SESSION flow]
    set scan_free [setting HOLD_GAP_SCAN_FREE 0]
    set references [setting HOLD_GAP_REFERENCE ""]
    set sdc [setting HOLD_GAP_SDC flow/kunene_rti.func.sdc]
    if {$run eq "" || $out eq ""} { fail "HOLD_GAP_RUN and HOLD_GAP_OUT must be set" }

    # Take one SPEF for every corner, or pairs of corner and SPEF
    proc corner_spef {corner} {
        global spef
        if {[llength $spef] == 1} { return [lindex $spef 0] }
        if {[llength $spef] % 2 || ![dict exists $spef $corner]} { fail "HOLD_GAP_SPEF names no SPEF for $corner" }
        dict get $spef $corner
    }
    foreach corner $corners {
        if {![dict exists $corner_tags $corner]} { fail "unknown corner $corner" }
        if {![file readable [corner_spef $corner]]} { fail "cannot read the SPEF of $corner" }
    }
    if {![file readable $layout]} { fail "cannot read $layout" }
    if {![file readable $sdc]} { fail "cannot read $sdc" }
    if {$order ni {sdc_first spef_first}} { fail "HOLD_GAP_ORDER is sdc_first or spef_first" }
    if {$spef_mode ni {once corner}} { fail "HOLD_GAP_SPEF_MODE is once or corner" }
    if {$session ni {flow signoff}} { fail "HOLD_GAP_SESSION is flow or signoff" }
    if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) [file normalize build] }
    if {![info exists ::env(PLATFORM_DIR)]} { set ::env(PLATFORM_DIR) /opt/orfs/flow/platforms/asap7 }
    source flow/settings.tcl
    set folder $out/$run
    file mkdir $folder
    puts "hold_gap: $run, corners $corners, SPEF read $spef_mode and $order"

    # List the libraries of a corner
    # The flow reads those of its settings, and sign-off reads every
    # threshold. A folder in HOLD_GAP_SEQ_DIR replaces the sequential
    # libraries, as sign-off's modified copies do.
    proc corner_libs {corner} {
        global slow_libs platform all_vt seq_dir corner_tags
        set tag [dict get $corner_tags $corner]
        if {$all_vt} {
            set libs {}
            foreach vt {RVT LVT SLVT} {
                foreach group {AO INVBUF OA SEQ SIMPLE} {
                    set matches [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
                    if {[llength $matches] != 1} { fail "expected one $group $vt library, found [llength $matches]" }
                    lappend libs {*}$matches
                }
            }
            foreach lib $slow_libs {
                if {![string match *asap7sc7p5t_* [file tail $lib]]} { lappend libs $lib }
            }
        } else {
            set libs $slow_libs
        }
        foreach lib [setting HOLD_GAP_EXTRA_LIBS ""] {
            if {$lib ni $libs} { lappend libs $lib }
        }
        set found {}
        foreach lib $libs {
            set lib [string map [list _SS_ _${tag}_] $lib]
            if {$seq_dir ne "" && [string match *_SEQ_* [file tail $lib]]} {
                set lib [file join $seq_dir [file tail $lib]]
            }
            if {![file readable $lib]} { fail "cannot read $lib" }
            lappend found $lib
        }
        return $found
    }

    # Read the libraries and the layout
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
        }
    } else {
        foreach lib [corner_libs [lindex $corners 0]] { read_liberty $lib }
    }
    if {[file extension $layout] eq ".def"} {
        read_lef $tech_lef
        foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
        read_def $layout
    } else {
        read_db $layout
    }

    # Check that every cell has a timing view
    # A cell without one cuts its paths, and its clock, out of the timing,
    # so the session stops. HOLD_GAP_EXTRA_LIBS adds libraries at SS, which
    # are taken to each corner as the others are.
    set missing {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[sta::find_liberty_cell [$master getName]] ne "NULL" || [dict exists $missing [$master getName]]} continue
        set signals 0
        foreach mterm [$master getMTerms] { incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}] }
        if {$signals} { dict set missing [$master getName] 1 }
    }
    if {[dict size $missing]} { fail "no timing view of [join [dict keys $missing] {, }]" }

    # Read the parasitics
    proc read_parasitics {} {
        global corners spef_mode
        if {$spef_mode eq "once" || [llength $corners] == 1} {
            set file [corner_spef [lindex $corners 0]]
            puts "hold_gap: reading $file"
            read_spef $file
        } else {
            foreach corner $corners {
                set file [corner_spef $corner]
                puts "hold_gap: reading $file for $corner"
                read_spef -corner $corner $file
            }
        }
    }
    if {$order eq "spef_first"} { read_parasitics }

    # Pin the reference registers of the port budgets
    # HOLD_GAP_REFERENCE maps a clock to a register clock pin. The
    # procedure at_mean_arrival is wrapped as soon as the constraints have
    # sourced it, so that only the pin changes.
    if {[llength $references]} {
        proc pin_references {args} {
            if {[info commands ::plain_at_mean_arrival] ne "" || [info commands ::at_mean_arrival] eq ""} return
            rename ::at_mean_arrival ::plain_at_mean_arrival
            proc ::at_mean_arrival {clock} {
                if {![dict exists $::references $clock]} { return [::plain_at_mean_arrival $clock] }
                set name [dict get $::references $clock]
                set pin [get_pins -quiet $name]
                if {![llength $pin]} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
                if {[llength $pin] != 1} { fail "no reference register pin $name" }
                list -clock $clock -reference_pin $pin
            }
        }
        trace add execution source leave pin_references
    }

    # Read the constraints on the built tree
    # The flow sets the platform's wire values for estimates; sign-off
    # leaves them out and sets its own analysis and checks.
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {$scan_free} { unset_case_analysis [get_ports scan_en] }
    if {$session eq "flow"} {
        source $platform/setRC.tcl
    } else {
        set_operating_conditions -analysis_type on_chip_variation
        foreach {command variable} {
            sta::set_recovery_removal_checks_enabled sta_recovery_removal_checks_enabled
            sta::set_gated_clk_checks_enabled sta_gated_clock_checks_enabled
        } {
            if {[info commands $command] ne ""} {
                $command 1
            } elseif {[info exists ::$variable]} {
                set ::$variable 1
            } else {
                fail "the timer has neither $command nor $variable"
            }
        }
    }
    read_parasitics
    set tail [join $corners _]
    write_sdc -no_timestamp $folder/effective_$tail.sdc
    puts "hold_gap: analysis [sta::operating_condition_analysis_type]"

    # Record the reference registers of the port budgets
    # The constraints keep the pin chosen when they were read, which need
    # not be the one nearest the mean once the parasitics are in. Each
    # arrival is the midpoint of early and late.
    proc rising_arrival {pin scene} {
        sta::redirect_string_begin
        report_arrival -scene $scene -digits 6 $pin
        set text [sta::redirect_string_end]
        if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return nan }
        expr {($early + $late) / 2}
    }
    proc scene_names {} {
        lmap scene [sta::scenes] { expr {[catch {$scene name} name] ? $scene : $name} }
    }
    set channel [open $folder/effective_$tail.sdc]
    set constraints [read $channel]
    close $channel
    set channel [open $folder/session_$tail.txt w]
    puts $channel "# Generated by scripts/hold_gap.tcl"
    foreach clock {core_clk s_axi_aclk} {
        set applied none
        set pattern [format {set_input_delay [^\n]*-clock \[get_clocks \{%s\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}} $clock]
        regexp $pattern $constraints -> applied
        set nearest [lindex [at_mean_arrival $clock] 3]
        set nearest [expr {$nearest eq "" ? "none" : [get_full_name $nearest]}]
        puts "hold_gap: $clock ports count from $applied, nearest the mean now $nearest"
        puts $channel "reference $clock applied $applied nearest $nearest"
        foreach scene [scene_names] {
            set mean [mean_clock_arrival $clock $scene]
            set offset nan
            if {$applied ne "none"} { set offset [expr {[rising_arrival [get_pins $applied] $scene] - $mean}] }
            puts [format "hold_gap: %s at %s mean arrival %.1f ps, applied reference %+.1f ps from it" \
                $clock $scene $mean $offset]
            puts $channel [format "mean %s %s %.3f %.3f" $clock $scene $mean $offset]
        }
    }
    close $channel

    # Find a pin or a port by name
    proc get_pins_or_ports {name} {
        set found [get_ports -quiet $name]
        if {![llength $found]} { set found [get_pins -quiet $name] }
        if {![llength $found]} { fail "no pin or port $name" }
        return $found
    }

    # Write the hold slack of every endpoint at each corner
    # A single corner is the session's default scene.
    set macros {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set macros [string map {\\ {}} [$inst getName]] 1 }
    }
    foreach corner $corners {
        set scene [expr {[llength $corners] > 1 ? $corner : [lindex [scene_names] 0]}]
        set ends [sta::find_timing_paths -path_delay min -group_path_count 10000000 -scenes $scene]
        set slacks {}
        foreach end $ends {
            set pin [$end pin]
            set name [string map {\\ {}} [get_full_name $pin]]
            set start [get_property $end startpoint]
            set start_name [string map {\\ {}} [get_full_name $start]]
            set slack [expr {[$end slack] * 1e12}]
            if {[dict exists $slacks $name] && [lindex [dict get $slacks $name] 1] <= $slack} continue
            set end_is_port [$pin is_top_level_port]
            set end_on_macro [expr {!$end_is_port && [dict exists $macros [string map {\\ {}} [get_full_name [$pin instance]]]]}]
            set start_is_port [expr {[get_property $start direction] eq "input" && [$start is_top_level_port]}]
            dict set slacks $name [list $start_name $slack \
                [endpoint_class $name $start_name $end_on_macro $end_is_port $start_is_port]]
        }
        set channel [open $folder/$corner.tsv w]
        puts $channel "# Generated by scripts/hold_gap.tcl"
        dict for {name entry} $slacks {
            lassign $entry start_name slack class
            puts $channel [format "%s\t%s\t%.3f\t%s" $name $start_name $slack $class]
        }
        close $channel

        # Report the paths asked for in HOLD_GAP_PATHS
        set paths [setting HOLD_GAP_PATHS ""]
        if {[llength $paths]} {
            sta::redirect_string_begin
            foreach path_end $paths {
                report_checks -path_delay min -scenes $scene -to [get_pins_or_ports $path_end] \
                    -format full_clock_expanded -fields {slew cap input_pin} -digits 3
            }
            set channel [open $folder/paths_$corner.rpt w]
            puts $channel [sta::redirect_string_end]
            close $channel
        }

        set worst [tcl::mathfunc::min {*}[lmap entry [dict values $slacks] { lindex $entry 1 }]]
        puts [format "hold_gap: %s %s, %d endpoints, worst hold %.1f ps" $run $corner [dict size $slacks] $worst]
    }
    exit 0
}

# Find the inputs
# The router's command comes from HOLD_GAP_ROUTER and OpenROAD's from
# HOLD_GAP_OPENROAD. The constraints default to the working copy, so a
# layout built from an older one needs its copy in HOLD_GAP_SDC.
set build [file normalize [setting BUILD_DIR build]]
set top kunene_rti
set platform [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]
set signoff [setting HOLD_GAP_SIGNOFF $build/signoff/$top]
set out [file normalize [setting HOLD_GAP_OUT $build/hold_gap]]
set router [setting HOLD_GAP_ROUTER ""]
set openroad [setting HOLD_GAP_OPENROAD "openroad -threads 2 -no_splash -exit"]
set session_limit [setting HOLD_GAP_TIMEOUT 1800]
set sdc [file normalize [setting HOLD_GAP_SDC flow/kunene_rti.func.sdc]]
if {$router eq ""} { fail "HOLD_GAP_ROUTER must give the router's command" }

# Take the core period of the grade
# Hold does not depend on it, but the functional constraints need one, and
# each session inherits it. Give the period of the grade whose sign-off run
# HOLD_GAP_SIGNOFF names (909 for kunene_rti_1100, 1000 for kunene_rti).
set period [setting CORE_PERIOD_PS ""]
if {![string is double -strict $period]} {
    fail "CORE_PERIOD_PS must give the core period in ps of the grade that $signoff signed off"
}
puts "hold_gap: core_clk at $period ps, sign-off run $signoff"
set signoff_spef {}
foreach {corner tag} $corner_tags { dict set signoff_spef $corner $signoff/parasitics/$tag.spef }
set seq_copy $signoff/liberty$platform/lib/NLDM
foreach path [list $sdc $build/finish/$top.odb $build/finish/$top.spef $signoff/layout/final.odb \
        $signoff/layout/final.def $seq_copy {*}[dict values $signoff_spef]] {
    if {![file readable $path]} { fail "cannot read $path" }
}
file mkdir $out

# Extract sign-off's layout without via resistance
# The technology LEF gives the cuts no resistance, and sign-off sets the
# platform's before it extracts. This extraction leaves them out, so that
# the extractor and the vias can be told apart.
set ::env(BUILD_DIR) $build
set ::env(PLATFORM_DIR) $platform
source flow/settings.tcl
set no_via_spef $out/extract/no_via.spef
if {![setting HOLD_GAP_REUSE 0] || ![file exists $no_via_spef]} {
    file mkdir $out/extract
    set channel [open $out/extract/no_via.tcl w]
    puts $channel "# Generated by scripts/hold_gap.tcl"
    foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { puts $channel [list read_lef $lef] }
    puts $channel [list read_def $signoff/layout/final.def]
    puts $channel "define_process_corner -ext_model_index 0 X"
    puts $channel [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules]
    puts $channel [list write_spef $no_via_spef]
    close $channel
    puts "hold_gap: extracting $signoff/layout/final.def without via resistance"
    file delete $no_via_spef
    if {[catch {exec timeout $session_limit {*}$openroad $out/extract/no_via.tcl > $out/extract/no_via.log 2>@1} message]} {
        fail "the extraction stopped, see $out/extract/no_via.log"
    }
    if {![file exists $no_via_spef]} { fail "the extraction wrote no $no_via_spef" }
}

# List the set-ups
# Each step of the chain changes one thing of the flow's session towards
# sign-off's, and keeps the changes before it. The last step is sign-off's
# own session, which must give sign-off's slack. The single changes start
# from the flow's session again. A run on one corner is a session for each.
set flow_setup [dict create \
    HOLD_GAP_LAYOUT $build/finish/$top.odb \
    HOLD_GAP_SPEF $build/finish/$top.spef \
    HOLD_GAP_SPEF_MODE once \
    HOLD_GAP_ORDER sdc_first \
    HOLD_GAP_SEQ_DIR "" \
    HOLD_GAP_ALL_VT 0 \
    HOLD_GAP_SESSION flow \
    HOLD_GAP_SCAN_FREE 0]
set changes [dict create \
    seq        [list "modified sequential libraries" HOLD_GAP_SEQ_DIR $seq_copy] \
    extractor  [list "sign-off's extractor without vias" HOLD_GAP_SPEF $no_via_spef] \
    spef       [list "via resistance in the extraction" HOLD_GAP_SPEF $signoff_spef] \
    order      [list "parasitics read before the constraints" HOLD_GAP_ORDER spef_first] \
    single     [list "one corner per session" corners each] \
    vt         [list "every threshold's libraries" HOLD_GAP_ALL_VT 1] \
    session    [list "sign-off's analysis settings" HOLD_GAP_SESSION signoff] \
    def        [list "layout read from sign-off's DEF" HOLD_GAP_LAYOUT $signoff/layout/final.def] \
    pins       [list "sign-off's reference registers" references signoff] \
    tool       [list "sign-off's timer on its own database" tool openroad \
                   HOLD_GAP_LAYOUT $signoff/layout/final.odb] \
    corner     [list "parasitics read for each corner" HOLD_GAP_SPEF_MODE corner] \
    extraction [list "sign-off's extraction" HOLD_GAP_SPEF $signoff_spef] \
    scan       [list "scan enable freed, as in the ECO" HOLD_GAP_SCAN_FREE 1]]
set chain {seq extractor spef order single vt session def pins tool}
set flow_steps {seq extractor spef order}
set singles {extraction extractor order single corner seq vt session scan}

proc make_run {name label base steps} {
    set setup [dict merge $base [dict create tool router corners {slow fast}]]
    foreach step $steps {
        foreach {key value} [lrange [dict get $::changes $step] 1 end] { dict set setup $key $value }
    }
    dict create name $name label $label setup $setup
}
set runs [list [make_run flow "flow's session" $flow_setup {}]]
set done {}
foreach step $chain {
    lappend done $step
    lappend runs [make_run chain_$step [lindex [dict get $changes $step] 0] $flow_setup $done]
}
foreach step $singles {
    lappend runs [make_run only_$step [lindex [dict get $changes $step] 0] $flow_setup [list $step]]
}
set typical_setup [dict merge $flow_setup [dict create corners {slow typical fast}]]
lappend runs [dict create name flow_typical label "flow's session with TT added" \
    setup [dict merge $typical_setup [dict create tool router]]]

# Read the reference registers that sign-off chose at a corner
proc signoff_references {corner} {
    global signoff corner_tags
    if {[llength $corner] != 1} { fail "sign-off's reference registers need one corner per session" }
    set path $signoff/timing/func/[dict get $corner_tags $corner]/sta.tsv
    if {![file readable $path]} { fail "cannot read $path" }
    set found {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^nearest\t([^,]+),(.+)$} $line -> clock pin]} { dict set found $clock $pin }
    }
    close $channel
    if {![dict size $found]} { fail "$path names no reference register" }
    return $found
}

# Time each set-up
# Sessions whose slack files are there already are kept when HOLD_GAP_REUSE
# is 1, so that a summary can be redone without the timer.
set reuse [setting HOLD_GAP_REUSE 0]
foreach run $runs {
    set name [dict get $run name]
    set setup [dict get $run setup]
    set tool [expr {[dict get $setup tool] eq "openroad" ? $openroad : $router}]
    set corners [dict get $setup corners]
    set sessions [expr {$corners eq "each" ? {slow typical fast} : [list $corners]}]
    foreach session_corners $sessions {
        set files [lmap corner $session_corners { string cat $out/$name/$corner.tsv }]
        if {$reuse && [llength [lmap file $files { if {[file exists $file]} continue; set file }]] == 0} {
            puts "hold_gap: keeping $name at [join $session_corners {, }]"
            continue
        }
        puts "hold_gap: timing $name ([dict get $run label]) at [join $session_corners {, }]"
        foreach {key value} $setup {
            if {[string match HOLD_GAP_* $key]} { set ::env($key) $value }
        }
        set ::env(HOLD_GAP_RUN) $name
        set ::env(HOLD_GAP_OUT) $out
        set ::env(HOLD_GAP_SDC) $sdc
        set ::env(HOLD_GAP_CORNERS) $session_corners
        set ::env(HOLD_GAP_REFERENCE) ""
        if {[lookup $setup references ""] eq "signoff"} {
            set ::env(HOLD_GAP_REFERENCE) [signoff_references $session_corners]
        }
        set ::env(BUILD_DIR) $build
        set ::env(PLATFORM_DIR) $platform
        file mkdir $out/$name
        file delete {*}$files
        set log $out/$name/[join $session_corners _].log
        set started [clock seconds]
        if {[catch {exec timeout $session_limit {*}$tool scripts/hold_gap.tcl > $log 2>@1} message]} {
            fail "$name stopped, see $log: [lindex [split $message \n] 0]"
        }
        set channel [open $log]
        foreach line [split [read $channel] \n] {
            if {[string match "hold_gap: $name *" $line] || [string match "hold_gap:*ports count*" $line]} { puts $line }
        }
        close $channel
        foreach file $files {
            if {![file exists $file]} { fail "$name wrote no $file" }
        }
        puts "hold_gap: $name took [expr {[clock seconds] - $started}] s"
    }
}

# Read sign-off's hold slack
# An endpoint can be listed more than once, and its worst slack counts.
proc read_signoff {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set found {}
    set ended 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "end"} { set ended 1 }
        if {[lrange $fields 0 1] ne {slack min}} continue
        if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
            close $channel
            fail "$path: cannot parse '$line'"
        }
        set slack [expr {[lindex $fields 4] * 1000.0}]
        set end [lindex $fields 5]
        if {![dict exists $found $end] || [lindex [dict get $found $end] 1] > $slack} {
            dict set found $end [list [lindex $fields 6] $slack]
        }
    }
    close $channel
    if {!$ended} { fail "$path ends before its last line" }
    if {![dict size $found]} { fail "$path holds no hold slack" }
    return $found
}

# Read one run's hold slack
proc read_run {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set found {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line]} continue
        set fields [split $line \t]
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 2]]} {
            close $channel
            fail "$path: cannot parse '$line'"
        }
        dict set found [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
    return $found
}

proc mean {values} {
    if {![llength $values]} { return nan }
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

proc number {value {digits 1}} {
    if {$value eq "nan" || $value eq ""} { return -- }
    format "%.${digits}f" $value
}

# Compare each corner
# Near endpoints lie within HOLD_GAP_NEAR of the corner's worst sign-off
# slack. They are where hold repair works, while the mean over all
# endpoints is mostly paths with a clock period of slack.
set report {}
set run_names [lmap run $runs { dict get $run name }]
set chain_names [concat flow [lmap step $chain { string cat chain_ $step }]]
set near_span [setting HOLD_GAP_NEAR 20.0]
set columns [concat $classes all]

proc class_ends {ends class} {
    lmap end $ends { if {$class ne "all" && [dict get $::class_of $end] ne $class} continue; set end }
}
proc mean_change {ends from to} {
    mean [lmap end $ends { expr {[lindex [dict get $from $end] 1] - [lindex [dict get $to $end] 1]} }]
}
proc step_table {title ends} {
    global report columns chain chain_names changes slacks signed singles
    lappend report "" $title
    set header [format "%-40s" step]
    foreach class $columns { append header [format " %13s" $class] }
    lappend report $header
    set totals {}
    foreach class $columns {
        set members($class) [class_ends $ends $class]
        dict set totals $class [mean_change $members($class) [dict get $slacks flow] $signed]
    }
    set previous flow
    foreach name [lrange $chain_names 1 end] step $chain {
        set row [format "%-40s" [lindex [dict get $changes $step] 0]]
        foreach class $columns {
            set change [mean_change $members($class) [dict get $slacks $previous] [dict get $slacks $name]]
            set total [dict get $totals $class]
            set share ""
            if {$change ne "nan" && abs($total) >= 0.05} { set share [format "%.0f%%" [expr {100 * $change / $total}]] }
            append row [format " %6s %6s" [number $change 2] $share]
        }
        lappend report $row
        set previous $name
    }
    set row [format "%-40s" "whole gap"]
    foreach class $columns { append row [format " %6s %6s" [number [dict get $totals $class] 2] ""] }
    lappend report $row
    set row [format "%-40s" "endpoints"]
    foreach class $columns { append row [format " %13d" [llength $members($class)]] }
    lappend report $row
    lappend report "Single changes from the flow's session"
    foreach step $singles {
        if {![dict exists $slacks only_$step]} continue
        set timed [dict get $slacks only_$step]
        set row [format "%-40s" [lindex [dict get $changes $step] 0]]
        foreach class $columns {
            set change [mean [lmap end $members($class) {
                if {![dict exists $timed $end]} continue
                expr {[lindex [dict get $slacks flow $end] 1] - [lindex [dict get $timed $end] 1]}
            }]]
            append row [format " %6s %6s" [number $change 2] ""]
        }
        lappend report $row
    }
}

foreach {corner tag} $corner_tags {
    set reference $signoff/timing/func/$tag/sta.tsv
    set baseline [expr {$corner eq "typical" ? "flow_typical" : "flow"}]
    if {![file exists $out/$baseline/$corner.tsv]} continue
    puts "hold_gap: comparing $corner with $reference"
    set signed [read_signoff $reference]
    set slacks {}
    foreach name $run_names {
        if {[file exists $out/$name/$corner.tsv]} { dict set slacks $name [read_run $out/$name/$corner.tsv] }
    }
    set replica [dict get $slacks chain_tool]

    # Class each endpoint by sign-off's worst path
    set class_of {}
    dict for {end entry} $signed {
        if {![dict exists $replica $end]} { fail "$end of sign-off is missing in sign-off's own session" }
        dict set class_of $end [lindex [dict get $replica $end] 2]
    }

    # Check that the last step is sign-off
    # A difference means that the layout, the constraints or the libraries
    # are not those that sign-off read, and nothing else can be trusted.
    set worst_residual 0.0
    dict for {end entry} $signed {
        set residual [expr {abs([lindex [dict get $replica $end] 1] - [lindex $entry 1])}]
        if {$residual > $worst_residual} { set worst_residual $residual }
    }
    if {$worst_residual > [setting HOLD_GAP_REPLICA_LIMIT 0.01]} {
        fail [format "sign-off's own session is %.3f ps off its report at %s, so the inputs differ from sign-off's" \
            $worst_residual $tag]
    }
    set signed_worst [tcl::mathfunc::min {*}[lmap entry [dict values $signed] { lindex $entry 1 }]]
    set near_limit [expr {$signed_worst + $near_span}]
    lappend report "" "Corner $tag ($corner): [dict size $signed] endpoints in sign-off, [format %.1f $signed_worst] ps\
        the worst, near endpoints under [format %.1f $near_limit] ps, sign-off's own session within\
        [format %.3f $worst_residual] ps of its report"

    # Gap of the flow by class
    set flow [dict get $slacks $baseline]
    lappend report "" [format "%-20s %6s %8s %8s %8s %8s %8s %6s %8s %8s" class ends untimed "flow" \
        "sign-off" "worst" "mean" near "mean" "largest"]
    lappend report [format "%-20s %6s %8s %8s %8s %8s %8s %6s %8s %8s" "" "" "" worst worst gap gap "" \
        "near gap" "near gap"]
    foreach class $columns {
        set ends [class_ends [dict keys $signed] $class]
        if {![llength $ends]} continue
        set gaps {}
        set near {}
        set untimed 0
        set flow_slacks {}
        set signed_slacks {}
        foreach end $ends {
            set signed_slack [lindex [dict get $signed $end] 1]
            lappend signed_slacks $signed_slack
            if {![dict exists $flow $end]} {
                incr untimed
                continue
            }
            set flow_slack [lindex [dict get $flow $end] 1]
            lappend flow_slacks $flow_slack
            lappend gaps [expr {$flow_slack - $signed_slack}]
            if {$signed_slack < $near_limit} { lappend near [expr {$flow_slack - $signed_slack}] }
        }
        set flow_min nan
        if {[llength $flow_slacks]} { set flow_min [tcl::mathfunc::min {*}$flow_slacks] }
        set signed_min [tcl::mathfunc::min {*}$signed_slacks]
        set largest nan
        if {[llength $near]} { set largest [tcl::mathfunc::max {*}$near] }
        lappend report [format "%-20s %6d %8d %8s %8s %8s %8s %6d %8s %8s" [lookup $class_titles $class $class] \
            [llength $ends] $untimed [number $flow_min] [number $signed_min] \
            [number [expr {$flow_min - $signed_min}]] [number [mean $gaps] 2] \
            [llength $near] [number [mean $near] 2] [number $largest]]
    }

    # Share of the gap by cause
    # Steps are compared on the endpoints that every step times, so that
    # the shares add up to the whole gap.
    if {$corner eq "typical"} continue
    set common [dict keys $signed]
    foreach name $chain_names {
        set timed [dict get $slacks $name]
        set common [lmap end $common { if {![dict exists $timed $end]} continue; set end }]
    }
    set near_common [lmap end $common { if {[lindex [dict get $signed $end] 1] >= $near_limit} continue; set end }]
    step_table "Steps to sign-off at $tag on near endpoints: mean change of hold slack in ps (share of the gap)" \
        $near_common
    step_table "Steps to sign-off at $tag on every endpoint: mean change of hold slack in ps (share of the gap)" \
        $common

    # Gap left once the flow's own steps are taken
    # The largest gap of an endpoint is the margin that the flow's hold
    # repair would need on top of the uncertainty.
    set fixed [dict get $slacks chain_[lindex $flow_steps end]]
    lappend report "" "Gap left at $tag after the steps [join $flow_steps {, }]: mean and largest in ps"
    lappend report [format "%-20s %6s %8s %8s %6s %8s %8s" class near mean largest ends mean largest]
    foreach class $columns {
        set row [format "%-20s" [lookup $class_titles $class $class]]
        foreach ends [list $near_common $common] {
            set gaps [lmap end [class_ends $ends $class] {
                expr {[lindex [dict get $fixed $end] 1] - [lindex [dict get $signed $end] 1]}
            }]
            set largest nan
            if {[llength $gaps]} { set largest [tcl::mathfunc::max {*}$gaps] }
            append row [format " %6d %8s %8s" [llength $gaps] [number [mean $gaps] 2] [number $largest 2]]
        }
        lappend report $row
    }
}

# Write the report
set channel [open $out/hold_gap.rpt w]
puts $channel "# Generated by scripts/hold_gap.tcl"
puts $channel "Hold slack in ps of $build/finish/$top.odb against $signoff, with the constraints of $sdc\
    at a core period of $period ps."
puts $channel "A gap is the flow's slack less sign-off's, so a positive gap is slack that sign-off does not\
    grant. Untimed endpoints have no hold check in the flow's session."
foreach line $report {
    puts $line
    puts $channel $line
}
close $channel
puts "hold_gap: wrote $out/hold_gap.rpt"
