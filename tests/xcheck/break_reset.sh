#!/bin/sh
# a copy of the sources with one reset taken out, and the output on which
# the reset check must then fail
set -eu

# RTL_ROOT: where the sources' rtl/ folder stands, for patched copies
root=${RTL_ROOT:-}
name=$1
out=$2
shift 2

case $name in
  ctrl_gate)
    file=rtl/vfa_ahb.sv
    edit='s/(ctrl_write || !ahb_hresetn)/(ctrl_write)/'
    signal=ahb_hrdata
    ;;
  copy_gate)
    file=rtl/vfa_ctrl_copy.sv
    edit="s/(take || !fabric_rst_n)/(take)/"
    signal=wb_data
    ;;
  flags_reset)
    file=rtl/vfa_flags_resp.sv
    edit="s/flags <= rst_n ? flags_next : '0;/flags <= flags_next;/"
    signal=ahb_hrdata
    ;;
  wb_valid)
    file=rtl/vfa_seq.sv
    edit="/wb_valid <= 1'b0;/d"
    signal=wb_valid
    ;;
  *)
    echo "break_reset: no break named $name" >&2
    exit 1
    ;;
esac

rm -rf "$out"
mkdir -p "$out"
for source in "$@"; do
  mkdir -p "$out/$(dirname "$source")"
  cp "$source" "$out/$source"
  echo "$out/$source"
done > "$out/files.f"

file=$root$file
sed -e "$edit" "$file" > "$out/$file"
if cmp -s "$file" "$out/$file"; then
  echo "break_reset: $name changes nothing in $file" >&2
  exit 1
fi
diff "$file" "$out/$file" || true
echo "$signal" > "$out/expected"
