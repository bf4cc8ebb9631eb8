# Tie nets of the spare cells

# Tell whether a net is driven by a tie cell
proc tie_driven {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::env(SPARE_TIE_CELLS)} {
            return 1
        }
    }
    return 0
}
