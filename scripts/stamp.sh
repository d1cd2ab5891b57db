#!/usr/bin/env bash
set -euo pipefail

stamp=$1
shift

# An input that starts with '=' is a word, such as a version, not a file.
list_inputs() {
  local input
  for input in "$@"; do
    case $input in
      =*)
        printf '%s\n' "$input"
        ;;
      *)
        if [ -d "$input" ]; then
          find "$input" -type f -print | LC_ALL=C sort | xargs -r sha256sum
        elif [ -f "$input" ]; then
          sha256sum "$input"
        else
          echo "stamp: missing input $input" >&2
          return 1
        fi
        ;;
    esac
  done
}

digest=$(list_inputs "$@" | sha256sum)

# The stamp is written only when the digest changes, so that make redoes a stage on a change of content and
# never on a change of date alone.
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  printf '%s\n' "$digest" > "$stamp"
fi
