# Patterns, RTL deposits and comparison of the scan capture

set chains_planned 16
set flush_edges 64
set tail_edges 64
set fields {flops compared equal different unknown none changed}

proc fail {text} {
    puts "scan capture: FAIL, $text"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} {
        fail "no file $path"
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc read_lines {path} {
    return [lsearch -all -inline -not -exact [split [read_file $path] "\n"] ""]
}

# Pattern bits from a 32-bit linear congruential generator
proc random_bit {} {
    set ::state [expr {($::state * 1664525 + 1013904223) & 0xffffffff}]
    return [expr {($::state >> 29) & 1}]
}

proc random_bits {count} {
    set bits ""
    for {set i 0} {$i < $count} {incr i} {
        append bits [random_bit]
    }
    return $bits
}

proc unescape {name} {
    if {[string index $name 0] eq "\\"} {
        set name [string range $name 1 end]
    }
    return [string trim $name]
}

# Declared indices of a wire, left to right; one empty index for a scalar
proc wire_indices {range} {
    if {$range eq ""} {
        return [list ""]
    }
    lassign $range left right
    set step [expr {$left >= $right ? -1 : 1}]
    set indices {}
    for {set i $left} {$i != $right + $step} {incr i $step} {
        lappend indices $i
    }
    return $indices
}

proc bit_name {wire index} {
    if {$index in {"" -}} {
        return $wire
    }
    return "$wire\[$index\]"
}

# Verilog constant (1'h0, 32'h0000_0001, 4'b1010, 5'd3) as 0/1/x, most significant first
proc constant_bits {text width} {
    set text [string map {_ ""} [string trim $text]]
    if {![regexp {^(\d+)'([bhdBHD])([0-9a-fA-FxXzZ]+)$} $text -> size base digits]} {
        fail "reset value '$text' not understood"
    }
    set bits ""
    switch -- [string tolower $base] {
        b {
            set bits [string tolower $digits]
        }
        h {
            foreach digit [split [string tolower $digits] ""] {
                if {$digit in {x z}} {
                    append bits [string repeat x 4]
                } else {
                    append bits [format %04b [expr {"0x$digit"}]]
                }
            }
        }
        d {
            set bits [format %b $digits]
        }
    }
    set length [string length $bits]
    if {$length < $width} {
        set bits "[string repeat 0 [expr {$width - $length}]]$bits"
    } elseif {$length > $width} {
        set bits [string range $bits [expr {$length - $width}] end]
    }
    return $bits
}

# Registers of the word-level reference: ranges, registers (type, reset, width), latches
proc read_reference {reference} {
    set ranges [dict create]
    set registers [dict create]
    set latches {}
    set cell ""
    foreach line [split [read_file $reference] "\n"] {
        if {[regexp {^\s*(?:wire|reg|input|output|inout)\s+(?:signed\s+)?(?:\[(-?\d+):(-?\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;} \
                 $line -> left right name]} {
            set range {}
            if {$left ne ""} {
                set range [list $left $right]
            }
            dict set ranges [unescape $name] $range
            continue
        }
        if {[regexp {^\s*\\\$(\w+)\s+#\(} $line -> type]} {
            set cell $type
            set reset ""
            set width ""
            continue
        }
        if {$cell eq ""} continue
        regexp {\.ARST_VALUE\(([^)]*)\)} $line -> reset
        regexp {\.WIDTH\((\d+)'d(\d+)\)} $line -> - width
        if {[regexp {^\s*\.Q\((.*)\)\s*,?\s*$} $line -> q]} {
            set q [string trim $q]
            if {[string match *dff* $cell]} {
                if {![regexp {^(\\\S+|[A-Za-z_][\w$]*)$} $q]} {
                    fail "reference register drives '$q', not one whole wire"
                }
                dict set registers [unescape $q] [list $cell $reset $width]
            } elseif {[string match *latch* $cell]} {
                lappend latches [unescape $q]
            }
        }
        if {[regexp {^\s*\);\s*$} $line]} {
            set cell ""
        }
    }
    if {[dict size $registers] == 0} {
        fail "no registers in the reference $reference"
    }
    return [list $ranges $registers $latches]
}

# Cells, held inputs and SRAMs of the netlist
proc read_netlist {netlist} {
    set cell_of [dict create]
    set inputs {}
    set macros {}
    foreach line [split [read_file $netlist] "\n"] {
        set line [string trimleft $line]
        if {[string match sg13g2_* $line]} {
            if {[regexp {^(sg13g2_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(} $line -> type name]} {
                dict set cell_of [unescape $name] $type
            }
        } elseif {[string match RM_IHPSG13_* $line]} {
            if {[regexp {^(RM_IHPSG13_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s+\(} $line -> type name]} {
                lappend macros [list [unescape $name] $type]
            }
        } elseif {[regexp {^input\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> left right name]} {
            if {[regexp {^(clk_\w+|por_n|test_mode|scan_en|scan_in)$} $name]} continue
            set width 1
            if {$left ne ""} {
                set width [expr {$left - $right + 1}]
            }
            lappend inputs [list $name $width]
        }
    }
    if {[llength $inputs] == 0 || [dict size $cell_of] == 0 || [llength $macros] == 0} {
        fail "netlist $netlist has no inputs, cells or SRAMs"
    }
    return [list $cell_of $inputs [lsort -index 0 $macros]]
}

# Flip-flops of each chain from scan_in on; lockup latches hold no bit
proc read_order {order} {
    set lines [read_lines $order]
    if {[lindex $lines 0] ne "chain,position,instance,kind,clock"} {
        fail "chain order $order does not start with its header"
    }
    set chain_flops [dict create]
    set last [dict create]
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        lassign $fields chain position instance kind
        if {[llength $fields] != 5 || ![string is integer -strict $chain] || ![string is integer -strict $position]} {
            fail "chain order line '$line' not understood"
        }
        set expected 0
        if {[dict exists $last $chain]} {
            set expected [expr {[dict get $last $chain] + 1}]
        }
        if {$position != $expected} {
            fail "chain $chain jumps to position $position"
        }
        dict set last $chain $position
        switch -- $kind {
            latch {}
            flop {
                dict lappend chain_flops $chain [string map {\\ ""} $instance]
            }
            default {
                fail "chain order line '$line' has kind $kind"
            }
        }
    }
    set planned {}
    for {set chain 0} {$chain < $::chains_planned} {incr chain} {
        lappend planned $chain
    }
    set chains [lsort -integer [dict keys $chain_flops]]
    if {$chains ne $planned} {
        fail "chain order holds chains '$chains', not 0 to [expr {$::chains_planned - 1}]"
    }
    return $chain_flops
}

proc prepare {netlist order reference out seed patterns} {
    lassign [read_reference $reference] ranges registers latches
    lassign [read_netlist $netlist] cell_of inputs macros
    set chain_flops [read_order $order]

    # Reset value of every register bit
    set rtl_bits 0
    set reset_of [dict create]
    dict for {wire item} $registers {
        lassign $item type reset width
        if {![dict exists $ranges $wire]} {
            fail "no declaration of register $wire in the reference"
        }
        if {![regexp {^[A-Za-z_]\w*(\[\d+\])*(\.[A-Za-z_]\w*(\[\d+\])*)*$} $wire]} {
            fail "register $wire has no hierarchical name"
        }
        set indices [wire_indices [dict get $ranges $wire]]
        if {$width ne "" && $width != [llength $indices]} {
            fail "register $wire is $width bits wide on a wire of [llength $indices]"
        }
        set values [string repeat 0 [llength $indices]]
        if {$reset ne ""} {
            set values [constant_bits $reset [llength $indices]]
        }
        foreach index $indices value [split $values ""] {
            dict set reset_of "$wire $index" $value
            incr rtl_bits
        }
    }

    # Flip-flops to register bits, by name less the synthesis suffix. A
    # flip-flop with a clear alone that holds a bit set by reset stores its
    # complement.
    set map {}
    set held [dict create]
    set unmatched {}
    set inverted_count 0
    set longest 0
    dict for {chain instances} $chain_flops {
        set longest [expr {max($longest, [llength $instances])}]
        set position 0
        foreach instance $instances {
            if {![dict exists $cell_of $instance]} {
                fail "chain $chain position $position: $instance is not in the netlist"
            }
            set type [dict get $cell_of $instance]
            regsub {\$_[A-Z0-9_]+_$} $instance {} name
            set key ""
            if {[dict exists $registers $name] && [dict get $ranges $name] eq ""} {
                set key "$name "
            } elseif {[regexp {^(.*)\[(-?\d+)\]$} $name -> wire index] && [dict exists $reset_of "$wire $index"]} {
                set key "$wire $index"
            }
            if {$key eq ""} {
                lappend map [list $chain $position $instance $type none - - 0 ""]
                lappend unmatched "$instance ($type, chain $chain position $position)"
            } else {
                set inverted [expr {[dict get $reset_of $key] eq "1" && ![regexp {^sg13g2_s?dfbb} $type]}]
                incr inverted_count $inverted
                lassign $key wire index
                if {$index eq ""} {
                    set index -
                }
                lappend map [list $chain $position $instance $type register $wire $index $inverted $key]
                dict incr held $key
            }
            incr position
        }
    }
    set removed {}
    dict for {key value} $reset_of {
        if {![dict exists $held $key]} {
            lassign $key wire index
            lappend removed [bit_name $wire $index]
        }
    }
    set shared 0
    dict for {key count} $held {
        incr shared [expr {$count - 1}]
    }

    set text ""
    dict for {wire item} $registers {
        append text "[string trim "$wire [dict get $ranges $wire]"]\n"
    }
    set range_text $text
    set load_edges [expr {$longest + $::flush_edges}]
    set unload_edges [expr {$longest + $::tail_edges}]

    for {set pattern 1} {$pattern <= $patterns} {incr pattern} {
        set folder $out/pattern_$pattern
        file mkdir $folder
        set ::state [expr {(($seed + $pattern - 1) * 2654435761 + 12345) & 0xffffffff}]

        # One value for each register bit, so flip-flops that share a bit agree
        set value_of [dict create]
        set text ""
        set load [dict create]
        foreach entry $map {
            lassign $entry chain position instance type status wire index inverted key
            if {$status eq "none"} {
                set physical [random_bit]
            } else {
                if {![dict exists $value_of $key]} {
                    dict set value_of $key [random_bit]
                }
                set physical [expr {[dict get $value_of $key] ^ $inverted}]
            }
            dict append load $chain $physical
            append text "[join [lrange $entry 0 7] \t]\t$physical\n"
        }
        write_file $folder/map.tsv $text

        # Streams: flush bits, then the load; the unload shifts in fresh bits
        set text "edges $load_edges $unload_edges\n"
        foreach chain [lsort -integer [dict keys $load]] {
            set bits [dict get $load $chain]
            set flush [random_bits [expr {$load_edges - [string length $bits]}]]
            append text "chain $chain [string length $bits] $flush[string reverse $bits] [random_bits $unload_edges]\n"
        }
        write_file $folder/streams.txt $text

        # Every RTL register deposited, bits without a flip-flop at their reset value
        set deposit ""
        set read ""
        set values ""
        dict for {wire item} $registers {
            set bits ""
            foreach index [wire_indices [dict get $ranges $wire]] {
                set key "$wire $index"
                if {[dict exists $value_of $key]} {
                    append bits [dict get $value_of $key]
                } else {
                    append bits [dict get $reset_of $key]
                }
            }
            append deposit "    {>>{dut.$wire}} = [string length $bits]'b$bits;\n"
            append read "    \$fdisplay(fd, \"$wire %b\", dut.$wire);\n"
            append values "$wire $bits\n"
        }
        write_file $folder/scan_capture_deposit.svh $deposit
        write_file $folder/scan_capture_read.svh $read
        write_file $folder/deposit.txt $values
        write_file $folder/ranges.txt $range_text

        # Inputs and SRAM read data, the same in both runs
        set text ""
        foreach input $inputs {
            lassign $input name width
            append text "    $name = $width'b[random_bits $width];\n"
        }
        write_file $folder/scan_capture_inputs.svh $text
        set rtl ""
        set gates ""
        foreach macro $macros {
            lassign $macro name type
            if {![regexp {_(\d+)x(\d+)_} $type -> words width]} {
                fail "SRAM $name of type $type has no width in its name"
            }
            set ports A_DOUT
            if {[string match *_2P_* $type]} {
                lappend ports B_DOUT
            }
            foreach port $ports {
                set value "$width'b[random_bits $width]"
                append rtl "    force dut.$name.$port = $value;\n"
                append gates "    force dut.\\$name .$port = $value;\n"
            }
        }
        write_file $folder/scan_capture_force_rtl.svh $rtl
        write_file $folder/scan_capture_force_netlist.svh $gates

    }
    write_file $out/flops_without_register.txt [join [concat $unmatched {{}}] "\n"]
    write_file $out/registers_without_flop.txt [join [concat $removed {{}}] "\n"]

    puts "scan capture: [dict size $registers] RTL registers, $rtl_bits bits, [llength $latches] latches"
    puts "scan capture: [llength $map] chained flip-flops, [expr {[llength $map] - [llength $unmatched]}] on an RTL register bit ($inverted_count holding its complement, $shared sharing a bit), [llength $unmatched] on none"
    puts "scan capture: [llength $removed] RTL register bits without a flip-flop, deposited at their reset value"
    puts "scan capture: [llength $inputs] inputs held, [llength $macros] SRAMs with read data forced"
    puts "scan capture: $patterns patterns from seed $seed, $load_edges load edges, $unload_edges unload edges"
}

proc read_words {path} {
    set result [dict create]
    foreach line [read_lines $path] {
        if {[regexp {^output\s+(\w+)\s+([01xzXZ]+)$} $line -> name bits]} {
            dict set result "output $name" [string tolower $bits]
        } elseif {[regexp {^(\S+)\s+([01xzXZ]+)$} $line -> name bits]} {
            dict set result $name [string tolower $bits]
        } else {
            fail "line '$line' of $path not understood"
        }
    }
    return $result
}

# Captured bit against the RTL's next state: equal, different, unknown or
# none. expected is left as the value that the flip-flop itself should hold.
proc classify {next ranges status wire index inverted captured expected_name} {
    upvar $expected_name expected
    set expected -
    if {$status eq "none"} {
        return none
    }
    set bits [dict get $next $wire]
    set indices [wire_indices [dict get $ranges $wire]]
    set offset 0
    if {$index ne "-"} {
        set offset [lsearch -exact $indices $index]
    }
    if {[string length $bits] != [llength $indices] || $offset < 0} {
        fail "RTL register $wire read as '$bits' has no bit $index"
    }
    set expected [string index $bits $offset]
    if {$expected ni {0 1}} {
        return unknown
    }
    set expected [expr {$expected ^ $inverted}]
    if {$captured eq $expected} {
        return equal
    }
    return different
}

# One pattern: counts.txt, differences.txt and unknown.txt in its folder
proc compare {folder} {
    set ranges [dict create]
    foreach line [read_lines $folder/ranges.txt] {
        set words [split $line " "]
        dict set ranges [lindex $words 0] [lrange $words 1 end]
    }
    set deposited [read_words $folder/deposit.txt]
    set loaded [read_words $folder/rtl_loaded.txt]
    set next [read_words $folder/rtl_next.txt]
    set notes {}

    # RTL state read before the edge, against the deposit
    set deposit_errors 0
    dict for {wire bits} $deposited {
        if {![dict exists $next $wire]} {
            fail "RTL register $wire missing in the state after the edge"
        }
        set seen nothing
        if {[dict exists $loaded $wire]} {
            set seen [dict get $loaded $wire]
        }
        if {$seen ne $bits} {
            incr deposit_errors
            lappend notes "RTL register $wire reads $seen after a deposit of $bits"
        }
    }

    # Unloaded bits, position 0 next to scan_in
    set unloaded [dict create]
    foreach line [read_lines $folder/unload.txt] {
        if {![regexp {^chain (\d+) (\d+) ([01xz]*)$} $line -> chain length bits] || [string length $bits] != $length} {
            fail "unload line '$line' not understood"
        }
        dict set unloaded $chain $bits
    }

    set counts [dict create]
    set differences {}
    set unknown {}
    foreach line [read_lines $folder/map.tsv] {
        lassign [split $line \t] chain position instance type status wire index inverted physical
        if {![dict exists $counts $chain]} {
            foreach field $::fields {
                dict set counts $chain $field 0
            }
        }
        if {![dict exists $unloaded $chain] || $position >= [string length [dict get $unloaded $chain]]} {
            fail "chain $chain position $position not unloaded"
        }
        set captured [string index [dict get $unloaded $chain] $position]
        set class [classify $next $ranges $status $wire $index $inverted $captured expected]
        set tally [dict get $counts $chain]
        dict incr tally flops
        dict incr tally $class
        if {$class in {equal different}} {
            dict incr tally compared
            if {$expected != $physical} {
                dict incr tally changed
            }
        }
        dict set counts $chain $tally
        if {$class eq "different"} {
            set note ""
            if {$inverted} {
                set note ", the complement of [bit_name $wire $index]"
            }
            lappend differences "chain $chain position $position $instance: loaded $physical, expected $expected, captured $captured$note"
        } elseif {$class eq "unknown"} {
            lappend unknown "$instance: RTL [bit_name $wire $index] is $expected"
        }
    }
    if {[dict size $counts] == 0} {
        fail "empty map in $folder"
    }

    # Primary outputs after the edge
    set gates [read_words $folder/netlist_outputs.txt]
    set output_bits 0
    set output_errors 0
    dict for {name bits} $next {
        if {![string match "output *" $name]} continue
        if {![dict exists $gates $name]} {
            fail "netlist run has no $name"
        }
        set seen [dict get $gates $name]
        for {set i 0} {$i < [string length $bits]} {incr i} {
            set expected [string index $bits $i]
            if {$expected ni {0 1}} continue
            incr output_bits
            if {[string index $seen $i] ne $expected} {
                incr output_errors
                lappend notes "output [lindex $name 1]\[[expr {[string length $bits] - 1 - $i}]\] is [string index $seen $i], RTL gives $expected"
            }
        }
    }
    if {$output_bits == 0} {
        fail "no output compared in $folder"
    }

    set text ""
    dict for {chain tally} $counts {
        append text "chain $chain [join [lmap field $::fields {dict get $tally $field}]]\n"
    }
    append text "outputs $output_bits $output_errors\n"
    append text "deposits [dict size $deposited] $deposit_errors\n"
    write_file $folder/counts.txt $text
    write_file $folder/differences.txt [join [concat $differences $notes {{}}] "\n"]
    write_file $folder/unknown.txt [join [concat $unknown {{}}] "\n"]

    foreach field $::fields {
        set $field 0
        dict for {chain tally} $counts {
            incr $field [dict get $tally $field]
        }
    }
    puts "scan capture: [file tail $folder], $compared compared, $equal equal, $different different, $unknown x, $changed changed by the edge; outputs $output_bits compared, $output_errors different; $deposit_errors deposits lost"
}

# All patterns: per-chain table and the verdict
proc summary {min_share folders} {
    set counts [dict create]
    set output_bits 0
    set output_errors 0
    set deposit_errors 0
    set differences {}
    set unknown {}
    foreach folder $folders {
        foreach line [read_lines $folder/counts.txt] {
            set words [split $line " "]
            switch -- [lindex $words 0] {
                chain {
                    set chain [lindex $words 1]
                    if {![dict exists $counts $chain]} {
                        foreach field $::fields {
                            dict set counts $chain $field 0
                        }
                    }
                    foreach field $::fields value [lrange $words 2 end] {
                        dict set counts $chain $field [expr {[dict get $counts $chain $field] + $value}]
                    }
                }
                outputs {
                    incr output_bits [lindex $words 1]
                    incr output_errors [lindex $words 2]
                }
                deposits {
                    incr deposit_errors [lindex $words 2]
                }
                default {
                    fail "line '$line' of $folder/counts.txt not understood"
                }
            }
        }
        foreach line [read_lines $folder/differences.txt] {
            lappend differences "[file tail $folder], $line"
        }
        foreach line [read_lines $folder/unknown.txt] {
            lappend unknown "[file tail $folder], $line"
        }
    }
    if {[dict size $counts] != $::chains_planned} {
        fail "counts for [dict size $counts] chains, $::chains_planned planned"
    }

    set row "%-6s %7s %9s %8s %10s %6s %12s %8s"
    puts [format $row chain flops compared equal different x "no register" changed]
    set totals [dict create]
    foreach field $::fields {
        dict set totals $field 0
    }
    foreach chain [lsort -integer [dict keys $counts]] {
        set values [lmap field $::fields {dict get $counts $chain $field}]
        puts [format $row $chain {*}$values]
        foreach field $::fields value $values {
            dict incr totals $field $value
        }
    }
    puts [format $row total {*}[lmap field $::fields {dict get $totals $field}]]
    puts "scan capture: [llength $folders] patterns; flops counts each chained flip-flop once a pattern, x an unknown RTL next state, changed a compared bit that the edge flipped"
    puts "scan capture: primary outputs after the edge, $output_bits bits compared, $output_errors different"
    foreach line [lrange $differences 0 19] {
        puts "scan capture: different, $line"
    }
    foreach line [lrange $unknown 0 9] {
        puts "scan capture: not compared, $line"
    }
    set out [file dirname [lindex $folders 0]]
    set removed [llength [read_lines $out/registers_without_flop.txt]]
    set unmatched [llength [read_lines $out/flops_without_register.txt]]
    puts "scan capture: not compared, $removed RTL register bits without a flip-flop (registers_without_flop.txt), $unmatched flip-flops on no RTL register (flops_without_register.txt), [dict get $totals unknown] bits with an unknown RTL next state"

    set failures {}
    if {[dict get $totals different] > 0} {
        lappend failures "[dict get $totals different] captured bits differ from the RTL"
    }
    if {$output_errors > 0} {
        lappend failures "$output_errors output bits differ from the RTL"
    }
    if {$deposit_errors > 0} {
        lappend failures "$deposit_errors RTL registers did not take their deposit"
    }
    set share [expr {double([dict get $totals compared]) / [dict get $totals flops]}]
    if {$share < $min_share} {
        lappend failures [format "%.4f of the chained bits compared, below %.4f" $share $min_share]
    }
    if {[llength $failures] > 0} {
        fail [join $failures ", "]
    }
    puts [format "scan capture: pass, %d of %d chained bits compared (%.2f%%) over %d patterns, all equal to the RTL" \
              [dict get $totals compared] [dict get $totals flops] [expr {100.0 * $share}] [llength $folders]]
}

set command [lindex $argv 0]
switch -- $command {
    prepare {
        if {[llength $argv] != 7} {
            fail "prepare takes NETLIST ORDER REFERENCE OUT SEED PATTERNS"
        }
        prepare {*}[lrange $argv 1 end]
    }
    compare {
        if {[llength $argv] != 2} {
            fail "compare takes FOLDER"
        }
        compare [lindex $argv 1]
    }
    summary {
        if {[llength $argv] < 3} {
            fail "summary takes MIN_SHARE FOLDER..."
        }
        summary [lindex $argv 1] [lrange $argv 2 end]
    }
    default {
        fail "command '$command' not known"
    }
}
