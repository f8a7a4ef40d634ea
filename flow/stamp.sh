#!/bin/sh
# Content stamp

# Hash the named files and the values after "--", and rewrite the stamp only when the hash
# changes. Make then reruns a stage when its inputs change in content, never on a date alone.
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
{
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
      echo "stamp.sh: missing input $1" >&2
      exit 1
    fi
    printf '%s ' "$1"
    sha256sum < "$1"
    shift
  done
  [ "$1" = "--" ] && shift
  for value in "$@"; do
    echo "$value"
  done
} > "$stamp.new" || { rm -f "$stamp.new"; exit 1; }

if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
