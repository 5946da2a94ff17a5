yosys -import

set work $::env(EQUIV_WORK)
set release_files $::env(RELEASE_FILES)
set revision_sources $::env(REVISION_FILES)
set wrapper $::env(REVISION_WRAPPER)
set stand_in $::env(REVISION_STAND_IN)
set kit_liberty [list \
    $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib]

proc report {text} {
    puts "revision equivalence: $text"
}

# kit cells, pads and the SRAM as black boxes
proc read_kit {} {
    foreach liberty $::kit_liberty {
        read_liberty -lib $liberty
    }
}

# one flat module per design and top, with asynchronous resets as logic
proc prepare {name files top} {
    design -reset
    read_kit
    read_slang {*}$files --top $top
    hierarchy -check -top $top
    yosys proc
    flatten
    async2sync
    opt_clean
    yosys rename $top $name
    design -stash $name
}

proc compare {release revision equiv} {
    design -reset
    read_kit
    design -copy-from $release -as $release $release
    design -copy-from $revision -as $revision $revision
    equiv_make $release $revision $equiv
    hierarchy -top $equiv
}

proc read_text {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

# anything but a finished proof, a time-out included, is not a pass
proc sat_result {file} {
    set text [read_text $file]
    if {[regexp -line {^SAT proof finished - no model found: SUCCESS!$} $text]} {
        return proved
    }
    if {[regexp -line {^SAT proof finished - model found: FAIL!$} $text]} {
        return "disproved, see $file"
    }
    return "undecided, see $file"
}

set failures 0

# tie pairs in the register file
# the proofs below take the stand-in's constants for the two tie outputs, so
# the wrapper itself is held here to one tie-high on hi and one tie-low on lo
if {[lsearch -exact $revision_sources $wrapper] < 0} {
    report "FAIL $wrapper is not among the design's files"
    exit 1
}
set revision_files [lmap file $revision_sources {expr {$file eq $wrapper ? $stand_in : $file}}]

# release 2.1 has the same wrapper, which gets the same stand-in
set release_files [lmap file $release_files {expr {[file tail $file] eq "revision_bit.v" ? $stand_in : $file}}]
if {[lsearch -exact $release_files $stand_in] < 0} {
    report "FAIL release 2.1's files hold no revision_bit.v"
    exit 1
}

design -reset
read_kit
read_slang {*}$revision_sources --top register_file
hierarchy -check -top register_file
select -assert-count 16 register_file/t:sg13g2_tiehi
select -assert-count 16 register_file/t:sg13g2_tielo

design -reset
read_kit
read_slang $wrapper --top revision_bit
hierarchy -check -top revision_bit
select -assert-count 2 revision_bit/c:*
select -assert-count 1 revision_bit/w:hi %ci1:+sg13g2_tiehi\[L_HI\] revision_bit/t:sg13g2_tiehi %i
select -assert-count 1 revision_bit/w:lo %ci1:+sg13g2_tielo\[L_LO\] revision_bit/t:sg13g2_tielo %i
report "16 revision bits in the register file, each a tie-high cell on hi and a tie-low cell on lo"

# key points of the chip
prepare release $release_files mookaite_chip
prepare revision $revision_files mookaite_chip
compare release revision chip_equiv
equiv_simple
tee -q -o $work/chip_status.txt equiv_status

set release_value 0x0201
set revision_value 0x0300
set release_text [format 0x%04X $release_value]
set revision_text [format 0x%04X $revision_value]
set expected {}
for {set bit 0} {$bit < 16} {incr bit} {
    if {(($release_value ^ $revision_value) >> $bit) & 1} {
        lappend expected "u_core.u_register_file.read_value\[$bit\]" "u_core.u_register_file.revision_value\[$bit\]"
    }
}

set text [read_text $work/chip_status.txt]
if {![regexp -line {^Found (\d+) \$equiv cells in chip_equiv:$} $text line total]} {
    report "FAIL no key-point count in $work/chip_status.txt"
    exit 1
}
set differing {}
foreach line [split $text "\n"] {
    if {![string match "*Unproven \$equiv *" $line]} {
        continue
    }
    if {[regexp {Unproven \$equiv .*?: \\(\S+)_gold( \[(\d+)\])? \\} $line match name index bit]} {
        lappend differing [expr {$index eq "" ? $name : "$name\[$bit\]"}]
    } else {
        lappend differing [string trim $line]
    }
}
set differing [lsort $differing]
set equal [expr {$total - [llength $differing]}]
report "$total key points of the chip (outputs, registers, macro inputs, named nets), $equal equal"
if {$differing eq [lsort $expected]} {
    report "differing: [join $differing {, }], the REVISION bits in which $release_text and $revision_text differ"
} else {
    report "FAIL differing: [join $differing {, }]; expected only [join $expected {, }]"
    incr failures
}

# read multiplexer of the register file
prepare release_register_file $release_files register_file
prepare revision_register_file $revision_files register_file
compare release_register_file revision_register_file register_file_equiv

# seven cases, one for each address bit set unlike 0x05, cover every other address
# the registers are free and shared by both designs, so a proof holds in every state
set address 0x05
set other_results {}
for {set bit 0} {$bit < 7} {incr bit} {
    set value [expr {(($address >> $bit) & 1) ^ 1}]
    set file $work/read_address_bit$bit.txt
    tee -q -o $file sat -seq 1 -timeout 300 -set request_address\[$bit\] $value -prove read_value_gold read_value_gate
    set result [sat_result $file]
    if {$result ne "proved"} {
        report "FAIL read value with request_address\[$bit\] = $value: $result"
        incr failures
    }
    lappend other_results $result
}
if {[lsort -unique $other_results] eq "proved"} {
    report "read multiplexer equal at every address but 0x05: proved"
}

set file $work/read_revision.txt
tee -q -o $file sat -seq 1 -timeout 300 -set request_address [format 7'h%02X $address] \
    -prove read_value_gold [format 16'h%04X $release_value] -prove read_value_gate [format 16'h%04X $revision_value]
set result [sat_result $file]
if {$result eq "proved"} {
    report "REVISION reads $release_text in release 2.1 and $revision_text in revision 3.0: proved"
} else {
    report "FAIL REVISION reads $release_text in release 2.1 and $revision_text in revision 3.0: $result"
    incr failures
}

if {$failures > 0} {
    report FAIL
    exit 1
}
report PASS
