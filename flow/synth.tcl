# ===========================================================================
# synth.tcl  Yosys synthesis of one top module for the ECP5
# ===========================================================================
#
# yosys -c flow/synth.tcl with TOP, FILE_LIST and JSON set in the environment.
# SYNTH_OPTIONS, when set, replaces the default mapping options.

yosys -import

foreach name {TOP FILE_LIST JSON} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
}
set top       $::env(TOP)
set file_list $::env(FILE_LIST)
set json      $::env(JSON)

# Source list
# One path a line, relative to the working directory. Blank lines and lines
# starting with # are skipped, and anything else must name an existing file.
set sources {}
set handle [open $file_list r]
set number 0
foreach line [split [read $handle] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 1 || ![file isfile $line]} {
        close $handle
        error "$file_list:$number: not a source file: $line"
    }
    lappend sources $line
}
close $handle
if {[llength $sources] == 0} {
    error "$file_list: no source files"
}

# Options
# Yosys 0.69 always maps LUTs with abc9 in synth_ecp5. Wide LUTs (PFU
# muxes) are left out because they gave the lower Fmax on the trial designs.
set options {-nowidelut}
if {[info exists ::env(SYNTH_OPTIONS)]} {
    set options $::env(SYNTH_OPTIONS)
}

# Skip when no input changed
# The include files enter the stamp as well as the listed sources
set headers [lsort [glob -nocomplain rtl/include/*.vh]]
set stamp [exec sh -c {cat "$@" | sha256sum} sh $file_list {*}$sources {*}$headers [info script]]
append stamp " top $top options $options [exec yosys -V]"
if {[file exists $json] && [file exists $json.sha256]} {
    set handle [open $json.sha256 r]
    set previous [string trim [read $handle]]
    close $handle
    if {$previous eq $stamp} {
        puts "synth.tcl: $json is up to date"
        exit 0
    }
}
file delete -force $json.sha256

# Read
# Elaboration is left to synth_ecp5, which loads the primitive library first.
foreach source $sources {
    read_verilog -defer -Irtl/include $source
}

# Map
# Memories are mapped before flattening, because memory_libmap on the flat
# design took 8 of 18 minutes for the 800 small RAMs of the engines. The
# flattened netlist then goes through the same passes as before, so the
# cell counts are those of a flat run.
synth_ecp5 -top $top {*}$options -noflatten -run begin:map_ffram
flatten
opt_clean
opt -nodffe -nosdff
wreduce
opt_clean
synth_ecp5 -top $top {*}$options -run map_ffram: -json $json
tee -o [file rootname $json].stat.txt stat

set handle [open $json.sha256 w]
puts $handle $stamp
close $handle
