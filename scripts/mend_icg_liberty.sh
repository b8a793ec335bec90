#!/bin/sh
# Copies a sequential Liberty of the kit ($1) to $2 without the when
# condition on the gated clock's falling arc of each ICG cell.
set -eu
mkdir -p "$(dirname "$2")"
awk '
  /timing_type : combinational_fall;/ { fall = 1; print; next }
  fall && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ { fall = 0; removed++; next }
  { fall = 0; print }
  END { if (removed == 0) exit 1 }
' "$1" > "$2.new"
mv "$2.new" "$2"
