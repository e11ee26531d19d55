source $::env(SCRIPTS_DIR)/util.tcl

# One corner a session, so that each model carries its own corner's
# clock-to-output and hold. The flow's Liberty reader clears its corner
# variable, so the corner is taken from the environment again below.
set ::env(CORNERS) $::env(CHEST_VIEWS_CORNER)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CHEST_VIEWS_CORNER)
read_db $::env(CHEST_LAYOUT)
read_spef $::env(CHEST_VIEWS_DIR)/chest.spef

# CONSTRAINTS
# Functional mode with propagated clocks. The SDC has no driving cells,
# because the model would count the clock port's driver into every arc.
unset -nocomplain ::env(CHEST_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(CHEST_MODEL_SDC)

# MODEL
set name [dict get {slow chest_ss fast chest_ff} $corner]
set model_file $::env(CHEST_VIEWS_DIR)/$name.lib
write_timing_model -scene $corner -library_name $name -cell_name chest $model_file

# SUPPLY PINS
# The supply terminals come out as signal inputs without arcs. The
# platform's macro models carry no supply pins, so they are taken out.
set file [open $model_file]
set model [read $file]
close $file
foreach supply {VDD VSS} {
    set group "\n    pin(\"$supply\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
    if {[string first $group $model] < 0} {
        utl::error FLW 971 "$name.lib has no $supply pin group to take out"
    }
    set model [string map [list $group ""] $model]
}
set file [open $model_file w]
puts -nonewline $file $model
close $file

# EARLY MODEL
# The model writer keeps the latest path to each output at its corner,
# which would hide hold misses at the top. The early model is the same
# model with each output's clock-to-output tables moved down by the gap
# between its latest and earliest arrival, rise and fall apart, for the
# top's hold analysis (read_liberty -min). The arrivals are read at the
# output's driver as the writer sees the block: no derate and no load on
# the ports. Setup and hold constraints of the inputs stay as written
# (the writer keeps the largest of each).
unset_timing_derate
set_load 0 [all_outputs]
set early_model $model
set moved 0
set constant 0
set largest 0.0
set largest_pin ""
foreach port [get_ports -filter "direction == output"] {
    set port_name [get_full_name $port]
    set drivers {}
    set bterm [[ord::get_db_block] findBTerm $port_name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    if {[llength $drivers] != 1} {
        utl::error FLW 972 "output $port_name has [llength $drivers] drivers, not one"
    }
    # The pin's group. An output with no clocked path (a constant) has no
    # clock-to-output group and no finite arrival, and is left as it is.
    set pin_start [string first "\n    pin(\"$port_name\") \{\n" $early_model]
    if {$pin_start < 0} {
        utl::error FLW 975 "$name.lib has no pin group for $port_name"
    }
    set pin_end [string first "\n    \}\n" $early_model $pin_start]
    set group [string range $early_model $pin_start $pin_end]
    set clocked [regexp -all {timing_type : rising_edge;} $group]
    set gaps {}
    foreach edge {rise fall} {
        set latest [get_property $drivers arrival_max_$edge]
        set earliest [get_property $drivers arrival_min_$edge]
        set finite [expr {[string is double -strict $latest] && [string is double -strict $earliest]
                          && abs($latest) < 1e9 && abs($earliest) < 1e9}]
        if {$finite != ($clocked > 0)} {
            utl::error FLW 973 "output $port_name: $clocked clock-to-output groups, $edge arrivals $latest and $earliest"
        }
        if {!$finite} continue
        set gap [expr {$latest - $earliest}]
        if {$gap < 0.0} {
            utl::error FLW 974 "output $port_name: earliest $edge arrival $earliest after the latest $latest"
        }
        if {$gap > $largest} {
            set largest $gap
            set largest_pin "$port_name $edge"
        }
        lappend gaps $edge $gap
    }
    if {$clocked == 0} {
        incr constant
        continue
    }
    if {$clocked != 1} {
        utl::error FLW 976 "pin $port_name has $clocked rising_edge timing groups, not one"
    }
    foreach {edge gap} $gaps {
        set table [dict get {rise cell_rise fall cell_fall} $edge]
        # \u007b is the opening brace, written so that the script's braces balance
        set pattern "\n( +)${table}\\(\\w+\\) \\\u007b\n +index_1\\(\"\[^\"\]+\"\\);\n +values\\(\"(\[^\"\]+)\"\\);"
        if {![regexp $pattern $group whole indent values]} {
            utl::error FLW 977 "pin $port_name has no $table table"
        }
        set shifted {}
        foreach value [split $values ,] {
            lappend shifted [format %.5f [expr {[string trim $value] - $gap}]]
        }
        set new_whole [string map [list "values(\"$values\")" "values(\"[join $shifted ,]\")"] $whole]
        set group [string map [list $whole $new_whole] $group]
    }
    set early_model [string replace $early_model $pin_start $pin_end $group]
    incr moved
}
if {$moved == 0} {
    utl::error FLW 978 "no output moved in the early model"
}
set early_model [string map [list "library ($name) \{" "library (${name}_min) \{"] $early_model]
if {[string first "library (${name}_min) \{" $early_model] < 0} {
    utl::error FLW 979 "the early model's library was not renamed"
}
set file [open $::env(CHEST_VIEWS_DIR)/${name}_min.lib w]
puts -nonewline $file $early_model
close $file
utl::info FLW 980 [format "%s_min.lib: %d outputs moved, latest minus earliest up to %.1f ps (%s); %d without a clocked path" \
    $name $moved $largest $largest_pin $constant]

puts "views model: done"
