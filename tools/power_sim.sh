#!/usr/bin/env bash
# Gate-level simulation for power
set -euo pipefail

# Take the thread count, the file list and the tops up to --, then plusargs
threads=$1
file_list=$2
shift 2
tops=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  tops+=(--top "$1")
  shift
done
[ $# -gt 0 ] && shift

# Run without the kit's specify blocks, which hold only zero delays and checks, from an unknown start state
exec poppy sim -f "$file_list" "${tops[@]}" -nospecify --threads "$threads" --build-threads "$threads" "$@"
