#!/bin/sh
# content_key.sh KEY FILE.. [-- TEXT..]
# Writes the SHA-256 of the named files' contents and the text to KEY, and touches KEY only when that sum
# changes, so that make redoes a step when its inputs change in content, not in date.
set -eu
key=$1
shift
sum=$(
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        [ -f "$1" ] || { echo "content_key.sh: missing input $1" >&2; exit 1; }
        printf '%s ' "$1"
        sha256sum < "$1"
        shift
    done
    [ $# -gt 0 ] && shift
    printf '%s\n' "$*"
)
sum=$(printf '%s\n' "$sum" | sha256sum | cut -d' ' -f1)
if [ ! -f "$key" ] || [ "$(cat "$key")" != "$sum" ]; then
    printf '%s\n' "$sum" > "$key"
fi
