#!/bin/sh
# usage: mutate_walker.sh BIT SOURCE TARGET
# Writes a copy of the walker, renamed pre_walker_mutant, in which bit BIT of
# return_free is forced high. The sum is seeded with that bit, so every term
# ORed into it keeps the bit set.
set -e

bit=$1
source=$2
target=$3

mkdir -p "$(dirname "$target")"
sed -e 's/^module pre_walker$/module pre_walker_mutant/' \
  -e "s/^\( *return_free = \)'0;\$/\1NODE_FREE_W'($((1 << bit)));/" \
  "$source" > "$target.tmp"

test "$(grep -c '^module pre_walker_mutant$' "$target.tmp")" = 1
test "$(grep -c "^ *return_free = NODE_FREE_W'($((1 << bit)));\$" "$target.tmp")" = 1
test "$(diff "$source" "$target.tmp" | grep -c '^>')" = 2
mv "$target.tmp" "$target"
