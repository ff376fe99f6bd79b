#!/usr/bin/env bash
# Rebuild an earlier release from a clone of its own commit and compare its final DEF.
# usage: rebuild_release.sh COMMIT TARGET DEF SHA256_PREFIX FOLDER
set -uo pipefail
commit="$1"; target="$2"; def="$3"; expected="$4"; folder="$5"

rm -rf "$folder"
git clone --quiet --no-checkout "$(git rev-parse --show-toplevel)" "$folder" || exit 1
git -C "$folder" checkout --quiet --detach "$commit" || exit 1

start=$(date +%s)
make -C "$folder" --no-print-directory "$target" > "$folder.log" 2>&1
status=$?
echo "make $target at $commit: exit $status in $(( $(date +%s) - start )) s (log $folder.log)"
[ $status -eq 0 ] || { tail -20 "$folder.log"; exit 1; }

actual=$(sha256sum "$folder/$def" | cut -d' ' -f1)
echo "$def sha256 $actual"
case "$actual" in
  "$expected"*) echo "REBUILD PASS: the final DEF of $commit matches $expected..." ;;
  *) echo "REBUILD FAIL: expected $expected..."; exit 1 ;;
esac
