# ONE SETUP ARC MOVED 50 PS, ONE HOLD ARC TAKEN OUT
/^    pin\("/ { pin = $0; sub(/^    pin\("/, "", pin); sub(/"\).*/, "", pin) }
/^      timing\(\) \{/ { held = $0; holding = 1; next }
holding && /timing_type/ {
    type = $0
    holding = 0
    if (pin == "dec_ready" && type ~ /hold_rising/) { dropping = 1; depth = 1; next }
    print held
    if (pin == "cand_valid" && type ~ /setup_rising/) moving = 1
}
holding { held = held "\n" $0; next }
dropping {
    depth += gsub(/\{/, "{") - gsub(/\}/, "}")
    if (depth <= 0) dropping = 0
    next
}
moving && /^ *values\(|^ *"/ {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+\.[0-9]+/)) {
        out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 0.05)
        line = substr(line, RSTART + RLENGTH)
    }
    $0 = out line
}
moving && /^      \}/ { moving = 0 }
{ print }
