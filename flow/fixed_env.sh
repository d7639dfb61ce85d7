#!/bin/bash
# Runs a layout stage in a fixed working directory and a fixed environment, so that a
# stage repeats exactly wherever the checkout lies.
#
#     flow/fixed_env.sh NAME=VALUE ... -- command args ...
#
# Why: OpenROAD orders some of its work by the addresses of objects (the resizer keeps
# sets of pointers), so the address layout of the process decides the order in which the
# tree stage makes and removes objects. From the same place.odb, the tree stage wrote
# databases with equal DEF but other object numbering in about one run of three, even
# twice in a row in one directory with one thread; the routers then met the nets in
# another order, and detailed route assigned other tracks. With address-space
# randomization off (setarch -R), a fixed working directory and a fixed environment,
# the layout of the process, and so the stage's database, is the same in every run.
#
# The fixed directory is /tmp/gunsan-ogd-<16 hex digits of the checkout's path>, holding
# a link to each top-level entry of the checkout, so that its path has the same length
# for every checkout. Only the variables named on the command line, and PATH, HOME, LANG
# and FLOW_HOME, reach the command. Where the kernel refuses to turn randomization off,
# the stage runs with it and says so in its log.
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
no_randomization=(setarch -R)
if ! setarch -R true 2>/dev/null; then
    echo "fixed_env: setarch -R refused; address-space randomization stays on, so this stage may not repeat exactly"
    no_randomization=()
fi
exec "${no_randomization[@]}" env -i PATH="$tool_dir":/usr/bin:/bin HOME=/tmp LANG=C.UTF-8 \
    FLOW_HOME="${FLOW_HOME:?FLOW_HOME names the OpenROAD flow install}" \
    "${vars[@]}" "$command" "$@"
