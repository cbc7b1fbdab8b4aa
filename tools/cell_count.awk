# ============================================================================
# cell_count.awk : standard cells by unit, scope and threshold flavour
# ============================================================================

# Instances of a flat gatesyn netlist: "  CELL \u_unit.scope.name  ("
/^  [A-Za-z][A-Za-z0-9_]* [^ ]+ +\($/ {
    cell = $1
    name = $2
    sub(/^\\/, "", name)
    if (cell !~ /_ASAP7_75t_/) {
        macros[cell]++
        next
    }

    # Unit is the top-level instance, scope its path less the cell and the
    # generate indices, three levels at most
    levels = split(name, part, ".")
    unit = "(top)"
    scope = "(top)"
    if (levels > 1) {
        unit = part[1]
        scope = part[1]
        for (level = 2; level < levels && level <= 3; level++) {
            scope = scope "." part[level]
        }
        gsub(/\[[0-9]+\]/, "", scope)
    }
    units[unit]++
    scopes[scope]++

    flavour = cell
    sub(/.*_ASAP7_75t_/, "", flavour)
    flavours[flavour]++
    total++
}

END {
    order = "sort -k2,2nr"

    printf "%-40s %8s %7s\n", "unit", "cells", "share"
    for (unit in units) {
        printf "%-40s %8d %6.1f%%\n", unit, units[unit], 100 * units[unit] / total | order
    }
    close(order)
    printf "%-40s %8d %6.1f%%\n", "total", total, 100
    printf "%-40s %8d %6.1f%%\n", "estimate", 85000, 100 * total / 85000

    printf "\n%-40s %8s %7s\n", "scope", "cells", "share"
    for (scope in scopes) {
        printf "%-40s %8d %6.1f%%\n", scope, scopes[scope], 100 * scopes[scope] / total | order
    }
    close(order)

    printf "\n%-40s %8s %7s\n", "flavour", "cells", "share"
    for (flavour in flavours) {
        printf "%-40s %8d %6.1f%%\n", flavour, flavours[flavour], 100 * flavours[flavour] / total | order
    }
    close(order)

    printf "\n%-40s %8s\n", "macro", "count"
    for (cell in macros) {
        printf "%-40s %8d\n", cell, macros[cell] | order
    }
    close(order)
}
