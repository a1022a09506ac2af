#!/bin/sh
# ------------------------------------------------------------------
# stamp.sh
# Content stamp of a stage's inputs
# ------------------------------------------------------------------
#
# Usage: scripts/stamp.sh STAMP INPUT...
# An INPUT of - stands for standard input (settings, versions). The stamp is
# rewritten only when the hash of the names and contents changes, so make
# redoes a stage after an edit and not after a touch or a fresh checkout.

set -eu

if [ $# -lt 2 ]; then
    echo "usage: $0 STAMP INPUT..." >&2
    exit 2
fi

stamp=$1
shift

for input in "$@"; do
    if [ "$input" != "-" ] && [ ! -f "$input" ]; then
        echo "stamp.sh: missing input $input" >&2
        exit 1
    fi
done

digest=$(
    for input in "$@"; do
        if [ "$input" = "-" ]; then
            printf 'stdin\n'
            cat
        else
            printf 'file %s\n' "$input"
            sha256sum < "$input"
        fi
    done | sha256sum | cut -d ' ' -f 1
)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    exit 0
fi

mkdir -p "$(dirname "$stamp")"
echo "$digest" > "$stamp.tmp"
mv "$stamp.tmp" "$stamp"
