# ==========================================================================
# check_withdrawn.tcl  No withdrawn memory in netlists, databases or GDS
# ==========================================================================
# Usage: openroad -exit -no_splash scripts/check_withdrawn.tcl
# Environment: WITHDRAWN_RESULTS (flow results), WITHDRAWN_PLATFORM
# (platform copy), WITHDRAWN_FILES (further netlists or GDS to read).

set withdrawn fakeram_256x128
set results   build/flow/results/asap7/abelia_fim/base
set platform  build/platform/asap7
set extra     {}
if {[info exists ::env(WITHDRAWN_RESULTS)]} {
    set results $::env(WITHDRAWN_RESULTS)
}
if {[info exists ::env(WITHDRAWN_PLATFORM)]} {
    set platform $::env(WITHDRAWN_PLATFORM)
}
if {[info exists ::env(WITHDRAWN_FILES)]} {
    set extra $::env(WITHDRAWN_FILES)
}

set misses 0
proc miss {message} {
    global misses
    puts "check_withdrawn: FAIL $message"
    incr misses
}

proc require {path} {
    if {![file isfile $path]} {
        miss "$path is missing"
        return 0
    }
    return 1
}

# Every file under a folder
proc files_under {folder} {
    set found {}
    foreach path [glob -nocomplain -directory $folder *] {
        if {[file isdirectory $path]} {
            lappend found {*}[files_under $path]
        } else {
            lappend found $path
        }
    }
    return $found
}

# Text or bytes of a file, gunzipped where needed
proc contents {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} {
        set data [zlib gunzip $data]
    }
    return $data
}

# ==========================================================================
# Inputs
# ==========================================================================
# Synthesis and every stage database the flow has reached
set netlists [list $results/1_2_yosys.v]
set databases {}
set gds_files {}
foreach stage {1_synth 2_floorplan 3_place 4_cts 5_route 6_final} {
    if {[file exists $results/$stage.odb]} {
        lappend databases $results/$stage.odb
    }
}
if {![file exists $results/1_synth.odb]} {
    miss "$results/1_synth.odb is missing"
}

# Every netlist written by a stage; the final views once the flow is done
lappend netlists {*}[lsort [glob -nocomplain -directory $results {[2-6]_*.v}]]
if {[file exists $results/6_final.odb]} {
    lappend netlists $results/6_final.v
    lappend gds_files $results/6_final.gds
}

foreach path $extra {
    if {[string match *.gds $path]} {
        lappend gds_files $path
    } else {
        lappend netlists $path
    }
}

# ==========================================================================
# Platform copy
# ==========================================================================
if {![file isdirectory $platform]} {
    miss "$platform is missing"
} else {
    set platform_files [files_under $platform]
    foreach path $platform_files {
        if {[string match *$withdrawn* [file tail $path]]} {
            miss "$path is a view of $withdrawn"
        } elseif {[string first $withdrawn [contents $path]] >= 0} {
            miss "$path names $withdrawn"
        }
    }
    puts "check_withdrawn: [llength $platform_files] files of $platform read"
}

# ==========================================================================
# Netlists: cell names of every instance
# ==========================================================================
foreach path $netlists {
    if {![require $path]} {
        continue
    }
    set number 0
    set found  0
    foreach line [split [contents $path] "\n"] {
        incr number
        if {[regexp "\\m$withdrawn\\M" $line]} {
            miss "$path line $number names $withdrawn"
            incr found
        }
    }
    puts "check_withdrawn: $path, $number lines, $found instances"
}

# ==========================================================================
# Databases: masters of every instance and every library loaded
# ==========================================================================
foreach path $databases {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    foreach library [$db getLibs] {
        if {[$library findMaster $withdrawn] ne "NULL"} {
            miss "$path loads the $withdrawn master"
        }
    }
    set count 0
    foreach inst [[[$db getChip] getBlock] getInsts] {
        incr count
        if {[[$inst getMaster] getName] eq $withdrawn} {
            miss "$path holds [$inst getName], a $withdrawn"
        }
    }
    odb::dbDatabase_destroy $db
    puts "check_withdrawn: $path, $count instances"
}

# ==========================================================================
# GDS: every structure and reference name
# ==========================================================================
# Names in GDS are ASCII records, so no trace of the bytes means no
# structure and no reference of that name.
foreach path [concat [glob -nocomplain -directory $platform/gds *.gds] $gds_files] {
    if {![require $path]} {
        continue
    }
    if {[string first $withdrawn [contents $path]] >= 0} {
        miss "$path holds a structure or reference named $withdrawn"
    }
    puts "check_withdrawn: $path read"
}

if {$misses > 0} {
    puts "check_withdrawn: $misses findings"
    exit 1
}
puts "check_withdrawn: PASS, no $withdrawn"
