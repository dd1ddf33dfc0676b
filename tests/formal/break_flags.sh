#!/bin/sh
# a copy of the FLAGS responder with one fault, and the property on which the
# proof must then fail
set -eu

name=$1
out=$2
file=$3/vfa_flags_resp.sv

case $name in
  clear_wins)
    edit='s/assign flags_next = (flags \& ~cleared) | raised;/assign flags_next = (flags | raised) \& ~cleared;/'
    property=flag_raised_stays_set
    ;;
  answer_before_edge)
    edit='s/flags_answer <= flags_next;/flags_answer <= flags;/'
    property=read_answer_after_edge
    ;;
  clear_in_reset)
    edit='s/assign cleared = take \&\& rst_n \&\& flags_write/assign cleared = take \&\& flags_write/'
    property=no_clear_in_reset
    ;;
  reset_ignored)
    edit="s/flags <= rst_n ? flags_next : '0;/flags <= flags_next;/"
    property=flags_reset
    ;;
  *)
    echo "break_flags: no fault named $name" >&2
    exit 1
    ;;
esac

rm -rf "$out"
mkdir -p "$out"
sed -e "$edit" "$file" > "$out/vfa_flags_resp.sv"
if [ "$(diff "$file" "$out/vfa_flags_resp.sv" | grep -c '^>')" != 1 ]; then
  echo "break_flags: $name does not change exactly one line of $file" >&2
  exit 1
fi
diff "$file" "$out/vfa_flags_resp.sv" || true
echo "$property" > "$out/expected"
