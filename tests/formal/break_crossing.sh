#!/bin/sh
# a copy of the slave or of the CTRL copy with one fault, and the property on
# which the crossing proof must then fail
set -eu

name=$1
out=$2
rtl=$3
lines=1

case $name in
  unsynchronized_reset)
    file=$rtl/vfa_ctrl_copy.sv
    edit='s/assign fabric_rst_n = reset_first \&\& reset_second;/assign fabric_rst_n = ahb_hresetn;/'
    # from release 1.5 the step that the clk side stays in reset while the
    # reset is held fails first, ahead of the handshake's own rule
    property=clk_side_in_reset_while_held
    ;;
  send_without_wait)
    file=$rtl/vfa_ahb.sv
    edit='s/if (flags_access \&\& !flags_ack_sync \&\& !handshake_hold) begin/if (flags_access \&\& !handshake_hold) begin/'
    property=u_flags_handshake.answer_of_this_request
    ;;
  field_lags)
    # FZ follows the other fields one edge late
    file=$rtl/vfa_ctrl_copy.sv
    edit='s/\.en      (take || !fabric_rst_n),/.en      (take || ctrl_ack || !fabric_rst_n),/
s/<= fabric_rst_n ? ctrl_data : .0;/<= fabric_rst_n ? {ctrl_data[4:3], ctrl_ack ? ctrl_data[2] : ctrl_fz, ctrl_data[1:0]} : '"'"'0;/'
    property=copy_takes_whole_value
    lines=2
    ;;
  field_alone)
    # FZ is taken only with a change of RM
    file=$rtl/vfa_ctrl_copy.sv
    edit='s/<= fabric_rst_n ? ctrl_data : .0;/<= fabric_rst_n ? {ctrl_data[4:3], ctrl_data[1:0] != ctrl_rm ? ctrl_data[2] : ctrl_fz, ctrl_data[1:0]} : '"'"'0;/'
    property=copy_equal_when_pending_falls
    ;;
  unsynchronized_idle)
    file=$rtl/vfa_ahb.sv
    edit='s/= {core_idle_sync, ctrl_pending, !core_running};/= {core_idle, ctrl_pending, !core_running};/'
    property=idle_read_synchronized
    ;;
  *)
    echo "break_crossing: no fault named $name" >&2
    exit 1
    ;;
esac

rm -rf "$out"
mkdir -p "$out"
sed -e "$edit" "$file" > "$out/$(basename "$file")"
if [ "$(diff "$file" "$out/$(basename "$file")" | grep -c '^>')" != "$lines" ]; then
  echo "break_crossing: $name does not change exactly $lines line(s) of $file" >&2
  exit 1
fi
diff "$file" "$out/$(basename "$file")" || true
echo "$property" > "$out/expected"
