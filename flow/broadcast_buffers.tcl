# Broadcast nets of the top: a net whose loads lie in many word groups of the crossbar (the slices'
# row_valid selects, 258 loads across the whole north strip) gets one buffer for each group,
# before global placement, so that the placer puts each buffer among its group's cells and the
# repairs buffer only the trunk from the source to the groups. Left to the repairs, these nets
# became chains of 20 and more buffers that reach a group near the source last
# (runs/top_load_path.rst). The buffers are kept from later removal and resizing.
#   BROADCAST_GROUP   name of the arrayed instance whose index names a cell's group, such as
#                     u_crossbar.g_group for u_crossbar.g_group[5]
#   BROADCAST_LEAST   least number of groups that makes a net a broadcast net
#   BROADCAST_BUFFER  the buffer cell

# the group a name lies in: the prefix and its index, with the database's escapes taken off
proc broadcast_name_group {name prefix} {
    set plain [string map [list "\\" ""] $name]
    set at [string first "${prefix}\[" $plain]
    if {$at < 0} {
        return ""
    }
    if {[regexp {^(\d+)\]} [string range $plain [expr {$at + [string length $prefix] + 1}] end] -> index]} {
        return "${prefix}_$index"
    }
    return ""
}

proc broadcast_group {inst prefix} {
    set group [broadcast_name_group [$inst getName] $prefix]
    if {$group ne ""} {
        return $group
    }
    # a flattened cell takes the group of the nearest named cells it drives, up to three cells on
    set front [list $inst]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach cell $front {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                foreach sink [[$iterm getNet] getITerms] {
                    if {![$sink isInputSignal]} continue
                    set group [broadcast_name_group [[$sink getInst] getName] $prefix]
                    if {$group ne ""} {
                        return $group
                    }
                    lappend next [$sink getInst]
                }
            }
        }
        set front [lrange $next 0 63]
    }
    return ""
}

proc broadcast_buffers {prefix least master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "broadcast buffers: no cell $master_name"
    }
    set nets 0
    set buffers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] < 4 * $least} continue
        if {[[$driver getInst] isBlock] || [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
        set groups [dict create]
        foreach iterm $loads {
            set group [broadcast_group [$iterm getInst] $prefix]
            if {$group ne ""} {
                dict lappend groups $group $iterm
            }
        }
        if {[dict size $groups] < $least} continue
        incr nets
        dict for {group iterms} $groups {
            if {[llength $iterms] < 2} continue
            set name "broadcast_[$net getId]_[string map {. _} $group]"
            set buffer [odb::dbInst_create $block $master $name]
            set local [odb::dbNet_create $block ${name}_net]
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $local
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $local
            lappend buffers $name
        }
    }
    foreach name $buffers {
        set_dont_touch [get_cells $name]
    }
    puts "broadcast buffers: [llength $buffers] on $nets nets"
}
