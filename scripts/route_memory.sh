#!/usr/bin/env bash
# Makes sure that memory and swap together hold the detailed router's peak.
# The router keeps every finished worker of a batch until the batch is
# written back, so its peak does not follow its thread count (runs, detailed
# routing memory). On a machine short of it, as root, a swap file is added.
set -euo pipefail
need_gib=${1:-75}
swap_file=${ROUTE_SWAP_FILE:-/var/cache/rbi-swapfile}

total_kib() {
  awk '/^(MemTotal|SwapTotal):/ { sum += $2 } END { print sum }' /proc/meminfo
}

have_gib=$(( $(total_kib) / 1048576 ))
if (( have_gib >= need_gib )); then
  echo "ROUTE MEMORY: ${have_gib} GiB of memory and swap, ${need_gib} needed"
  exit 0
fi

missing=$(( need_gib - have_gib + 1 ))
if [[ $(id -u) -ne 0 ]]; then
  echo "ROUTE MEMORY FAIL: ${have_gib} GiB of memory and swap, ${need_gib} needed; as root, add ${missing} GiB of swap"
  exit 1
fi

if [[ -e $swap_file ]]; then
  echo "ROUTE MEMORY FAIL: $swap_file exists but is not in use"
  exit 1
fi
fallocate -l "${missing}G" "$swap_file"
chmod 600 "$swap_file"
mkswap "$swap_file" >/dev/null
swapon "$swap_file"
have_gib=$(( $(total_kib) / 1048576 ))
echo "ROUTE MEMORY: added ${missing} GiB of swap in $swap_file, now ${have_gib} GiB"
(( have_gib >= need_gib ))
