#!/bin/bash
# usage: sources.sh FOLDER CHANGE.diff|- RTL...
set -euo pipefail

folder=$1
change=$2
shift 2

# source lists before and after the change
mkdir -p "$folder"
printf '%s\n' "$@" | xargs realpath > "$folder/golden.f"
if [ "$change" = - ]; then
  cp "$folder/golden.f" "$folder/changed.f"
  exit 0
fi

target=$(sed -n 's/^+++ \([^[:space:]]*\).*/\1/p' "$change")
if [ "$(echo "$target" | wc -w)" != 1 ]; then
  echo "sources: $change must change exactly one file" >&2
  exit 1
fi
if ! printf '%s\n' "$@" | grep -qx "$target"; then
  echo "sources: $target, which $change changes, is not among the sources" >&2
  exit 1
fi

# no fuzz, so that a diff that no longer fits the source stops here
mkdir -p "$folder/rtl"
copy=$folder/rtl/$(basename "$target")
rm -f "$copy"
patch --quiet --fuzz=0 --reject-file=- -o "$copy" "$target" "$change"
if cmp -s "$target" "$copy"; then
  echo "sources: $change leaves $target as it is" >&2
  exit 1
fi

sed "s|^$(realpath "$target")\$|$(realpath "$copy")|" "$folder/golden.f" > "$folder/changed.f"
echo "sources: $(basename "$change") applied to $target"
