#!/bin/sh
# Netlist of a layout database, for trials of the own checks on a stage before the
# final one: odb_netlist.sh DB OUT.v
set -e
script=$(mktemp --suffix=.tcl)
trap 'rm -f "$script"' EXIT
printf 'read_db %s\nwrite_verilog %s\n' "$1" "$2" > "$script"
laypnr -no_init -no_splash -exit "$script"
