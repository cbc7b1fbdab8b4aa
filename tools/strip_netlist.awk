# ============================================================================
# strip_netlist.awk : ports and physical-only cells off a flat netlist
# ============================================================================

# Usage: awk -v ports="scan_out" -f tools/strip_netlist.awk IN.v > OUT.v
# A removed output becomes an inner wire, so its drivers stay in place.

BEGIN {
    count = split(ports, names, " ")
    for (i = 1; i <= count; i++) {
        removed[names[i]] = 1
    }
    physical = "^(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$"
}

# Port list of the module header
header == 0 && /^module / {
    header = 1
    text = ""
}
header == 1 {
    text = text $0 "\n"
    if (index($0, ");") == 0) {
        next
    }
    open = index(text, "(")
    prefix = substr(text, 1, open)
    body = substr(text, open + 1)
    sub(/\);[ \t\n]*$/, "", body)
    total = split(body, items, ",")
    kept = ""
    for (i = 1; i <= total; i++) {
        name = items[i]
        gsub(/[ \t\n]/, "", name)
        if (name in removed) {
            dropped_ports++
            continue
        }
        kept = kept (kept == "" ? "" : ",\n    ") name
    }
    print prefix kept ");"
    header = 2
    next
}

# Declarations of the removed outputs
header == 2 && /^ *output / {
    name = $NF
    sub(/;$/, "", name)
    if (name in removed) {
        sub(/output/, "wire")
    }
}

# Fill, tap and decap instances
skipping {
    if (index($0, ");") > 0) {
        skipping = 0
    }
    next
}
$1 ~ physical && $2 !~ /^\(/ {
    dropped_cells++
    if (index($0, ");") == 0) {
        skipping = 1
    }
    next
}

{ print }

END {
    printf "strip_netlist: %d ports and %d physical-only cells removed\n", dropped_ports, dropped_cells > "/dev/stderr"
    if (dropped_ports != count) {
        print "strip_netlist: not every port named was found" > "/dev/stderr"
        exit 1
    }
}
