set db [ord::get_db]
set block [ord::get_db_block]

# scan enable net
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# every flop becomes its scan twin, keeping its name and connections
set replaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> library kind]} {
        continue
    }
    set twin [$db findMaster ${library}s$kind]
    if {$twin eq "NULL"} {
        utl::error FLW 901 "no scan twin for [$master getName]"
    }

    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $pins {
        [$inst findITerm $pin] connect $net
    }
    if {![dict exists $pins Q]} {
        set output [odb::dbNet_create $block ${name}_scan_q]
        [$inst findITerm Q] connect $output
        dict set pins Q $output
    }

    # Until the chains are stitched by location after placement, each scan
    # input takes the flop's own output, so no input is left open.
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [dict get $pins Q]
    incr replaced
}
utl::info FLW 902 "scan: $replaced flops replaced by scan flops"
