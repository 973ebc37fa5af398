#!/usr/bin/env tclsh

if {[llength $argv] != 3} {
    puts stderr "usage: derive_tech.tcl KIT_TECH_LEF KIT_SET_RC OUT_DIR"
    exit 2
}
lassign $argv kit_lef kit_rc out_dir

set removed {M8 V7 V8 M9 V9}
set kept_metals {M1 M2 M3 M4 M5 M6 M7}
set kept_cuts {V1 V2 V3 V4 V5 V6}
set kit_stack {V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad}
set derived_stack {V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 Pad}
set removed_pattern {\m(M8|M9|V7|V8|V9)\M}

set lef_out [file join $out_dir asap7_tech_m7.lef]
set rc_out [file join $out_dir asap7_setRC_m7.tcl]

proc fail {message} {
    global lef_out rc_out
    file delete -force $lef_out $rc_out
    puts stderr "derive_tech: FAIL: $message"
    exit 1
}

proc slurp {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.tmp w]
    fconfigure $channel -translation binary
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# lef as LAYER, VIA and VIARULE blocks and loose lines
proc lef_chunks {text} {
    set chunks {}
    set block {}
    foreach line [split $text \n] {
        if {$block ne ""} {
            lappend lines $line
            if {[regexp {^END\s+(\S+)\s*$} $line -> name] && $name eq [lindex $block 1]} {
                lappend chunks [list {*}$block [join $lines \n]]
                set block {}
            }
        } elseif {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
            set block [list $kind $name]
            set lines [list $line]
        } else {
            lappend chunks [list line - $line]
        }
    }
    if {$block ne ""} { fail "block [join $block] has no END" }
    return $chunks
}

proc chunk_text {chunks} { join [lmap chunk $chunks { lindex $chunk 2 }] \n }

proc layer_stack {chunks} {
    set stack {}
    foreach chunk $chunks {
        lassign $chunk kind name text
        if {$kind eq "LAYER" && [regexp {\n\s*TYPE\s+(ROUTING|CUT)\s*;} $text]} { lappend stack $name }
    }
    return $stack
}

proc layer_blocks {chunks} {
    set blocks {}
    foreach chunk $chunks {
        lassign $chunk kind name text
        if {$kind eq "LAYER"} { dict set blocks $name $text }
    }
    return $blocks
}

proc rc_lines {lines} {
    set found {}
    foreach line $lines {
        if {[regexp -- {^set_layer_rc\s+-(?:layer|via)\s+(\S+)\s} $line -> layer]} { dict set found $layer $line }
    }
    return $found
}

proc uses_removed {text} {
    global removed
    foreach line [split $text \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed} { return 1 }
    }
    return 0
}

# technology lef
set kit_chunks [lef_chunks [slurp $kit_lef]]
set stack [layer_stack $kit_chunks]
if {$stack ne $kit_stack} {
    fail "$kit_lef has the layer stack {$stack}, expected {$kit_stack}"
}

set derived_chunks {}
set dropped {}
foreach chunk $kit_chunks {
    lassign $chunk kind name text
    if {($kind eq "LAYER" && $name in $removed) || ($kind in {VIA VIARULE} && [uses_removed $text])} {
        lappend dropped "$kind $name"
        continue
    }
    lappend derived_chunks $chunk
}

file mkdir $out_dir
spill $lef_out [chunk_text $derived_chunks]

# layer rc
set kit_rc_lines [split [slurp $kit_rc] \n]
set kit_rc_layers [rc_lines $kit_rc_lines]
foreach layer [concat $kept_metals $kept_cuts V7 V8] {
    if {![dict exists $kit_rc_layers $layer]} {
        fail "$kit_rc sets no values for $layer"
    }
}
set derived_rc_lines {}
foreach line $kit_rc_lines {
    if {[regexp -- {-(layer|via)\s+(\S+)} $line -> option layer] && $layer in $removed} {
        lappend dropped "rc $layer"
        continue
    }
    lappend derived_rc_lines $line
}
spill $rc_out [join $derived_rc_lines \n]

# check what was written
set out_chunks [lef_chunks [slurp $lef_out]]
set out_text [chunk_text $out_chunks]
if {[regexp -line -- "^\[^#\]*$removed_pattern" $out_text found]} {
    fail "$lef_out still names a removed layer: [string trim $found]"
}
if {[layer_stack $out_chunks] ne $derived_stack} {
    fail "$lef_out has the layer stack {[layer_stack $out_chunks]}, expected {$derived_stack}"
}
set kit_blocks [layer_blocks $kit_chunks]
set out_blocks [layer_blocks $out_chunks]
foreach layer [concat $kept_metals $kept_cuts] {
    if {![dict exists $out_blocks $layer] || [dict get $out_blocks $layer] ne [dict get $kit_blocks $layer]} {
        fail "$lef_out changed layer $layer"
    }
}
if {$out_chunks ne $derived_chunks} {
    fail "$lef_out differs from the kit's file outside the removed blocks"
}

set out_rc [slurp $rc_out]
if {[regexp -line -- "^\[^#\]*$removed_pattern" $out_rc found]} {
    fail "$rc_out still names a removed layer: [string trim $found]"
}
set out_rc_layers [rc_lines [split $out_rc \n]]
foreach layer [concat $kept_metals $kept_cuts] {
    if {![dict exists $out_rc_layers $layer] || [dict get $out_rc_layers $layer] ne [dict get $kit_rc_layers $layer]} {
        fail "$rc_out changed the values of $layer"
    }
}
if {[split $out_rc \n] ne $derived_rc_lines} {
    fail "$rc_out differs from the kit's file outside the removed layers"
}

puts "derive_tech: removed [join $dropped {, }]"
puts "derive_tech: layer stack [join $derived_stack { }]"
puts "derive_tech: PASS, M1 to M7 and V1 to V6 as in the kit, nothing left on M8, M9, V7, V8 or V9"
