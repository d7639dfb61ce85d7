#!/bin/bash
# Runs a layout stage in a fixed working directory and a fixed environment, so that a
# stage repeats exactly wherever the checkout lies.
#
#     flow/fixed_env.sh NAME=VALUE ... -- command args ...
#
# Why: the result of clock_tree_synthesis depends on the heap layout of the OpenROAD
# process, and that layout follows the length of the working directory and the size of
# the environment (Tcl copies both at start-up). From the same place.odb, the tree stage
# wrote databases that differ in object numbering when run from checkouts at different
# paths, or with one more environment variable; the cells, nets and connections were the
# same (equal DEF), but the routers then met the nets in another order, and detailed
# route assigned other tracks. Run from a directory of fixed path length with the same
# environment, the stage wrote the same database from every checkout tried.
#
# The fixed directory is /tmp/gunsan-ogd-<16 hex digits of the checkout's path>, holding
# a link to each top-level entry of the checkout. Only the variables named on the
# command line, and PATH, HOME, LANG and FLOW_HOME, reach the command.
set -euo pipefail
source_dir=$(pwd -P)
run_dir=/tmp/gunsan-ogd-$(printf '%s' "$source_dir" | sha256sum | cut -c1-16)
mkdir -p "$run_dir"
for entry in "$source_dir"/*; do
    link="$run_dir/${entry##*/}"
    [ "$(readlink "$link" 2>/dev/null || true)" = "$entry" ] || ln -sfn "$entry" "$link"
done

vars=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    case "$1" in
        *=*) vars+=("$1") ;;
        *) echo "fixed_env: expected NAME=VALUE or --, got '$1'" >&2; exit 2 ;;
    esac
    shift
done
[ "${1:-}" = "--" ] || { echo "fixed_env: no '--' before the command" >&2; exit 2; }
shift
[ $# -gt 0 ] || { echo "fixed_env: no command" >&2; exit 2; }
command=$(command -v "$1") || { echo "fixed_env: '$1' not found" >&2; exit 127; }
shift

# a command given as a path in the checkout runs through its link in the fixed directory
case "$command" in
    "$source_dir"/*) command="$run_dir/${command#"$source_dir"/}" ;;
esac
cd "$run_dir"
tool_dir=$(dirname "$(command -v openroad)") || { echo "fixed_env: openroad not found" >&2; exit 127; }
exec env -i PATH="$tool_dir":/usr/bin:/bin HOME=/tmp LANG=C.UTF-8 \
    FLOW_HOME="${FLOW_HOME:?FLOW_HOME names the OpenROAD flow install}" \
    "${vars[@]}" "$command" "$@"
