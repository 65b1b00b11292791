#!/bin/sh
# usage: mutate_reg_cfg.sh VALUE SOURCE TARGET
# Writes a copy of the register port's configuration side, renamed
# pre_reg_cfg_mutant, in which cfg_req reads as VALUE in the start term.
set -e

value=$1
source=$2
target=$3

mkdir -p "$(dirname "$target")"
sed -e 's/^module pre_reg_cfg ($/module pre_reg_cfg_mutant (/' \
  -e "s/^\( *assign start = reg_req & \)~cfg_req\( & ~reg_ack & ~ack_seen & ~request_echo;\)\$/\1~1'b$value\2/" \
  "$source" > "$target.tmp"

test "$(grep -c '^module pre_reg_cfg_mutant ($' "$target.tmp")" = 1
test "$(grep -c "^ *assign start = reg_req & ~1'b$value & ~reg_ack & ~ack_seen & ~request_echo;\$" "$target.tmp")" = 1
test "$(diff "$source" "$target.tmp" | grep -c '^>')" = 2
mv "$target.tmp" "$target"
