#!/usr/bin/env bash
# ============================================================================
# stamp.sh : content stamp of a stage output
# ============================================================================
set -euo pipefail

mode=$1
output=$2
shift 2
stamp=$output.sha256

# Digest of names and contents
digest() {
  local file
  for file in "$@"; do
    if [[ ! -f $file ]]; then
      echo "stamp: missing input $file" >&2
      return 1
    fi
    printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
  done | sha256sum | cut -d' ' -f1
}

case $mode in
  check)
    # The digest is taken before the stage runs, so that an input edited
    # during the run leaves the output stale.
    current=$(digest "$@") || exit 1
    if [[ -e $output && -f $stamp && $current == "$(cat "$stamp")" ]]; then
      echo "$output is current"
      exit 0
    fi
    echo "$current" > "$stamp.pending"
    exit 1
    ;;
  write)
    mv "$stamp.pending" "$stamp"
    ;;
  *)
    echo "usage: stamp.sh check OUTPUT INPUT... | stamp.sh write OUTPUT" >&2
    exit 2
    ;;
esac
