BEGIN { FS = OFS = "\t" }
NR > 1 && $1 ~ /\$_S?DFF/ { $3 *= 1.01; $4 *= 1.01; $6 *= 1.01 }
{ print }
