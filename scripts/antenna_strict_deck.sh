#!/usr/bin/env bash
# Usage: antenna_strict_deck.sh KIT_DECK_FOLDER OUTPUT_DECK
set -euo pipefail

decks="$1"
output="$2"

# The kit's deck takes a net as protected once any diode is on it, even one that only a higher
# metal joins, and then holds it to the relaxed limits. This copy never relaxes a limit and counts
# a diode on a layer only once the net has reached it through that layer.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$output.tmp"

# Fail when a later kit no longer matches an expression
for line in "put('has_diode', 0)" \
            '{ "d" => diode, var => eval(layer.to_s) }' \
            "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)" \
            "script_dir = '$decks'"; do
  if ! grep -qF "$line" "$output.tmp"; then
    echo "antenna_strict_deck: no line with: $line" >&2
    exit 1
  fi
done
mv "$output.tmp" "$output"
