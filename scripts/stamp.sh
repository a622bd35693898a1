#!/bin/sh
# Content stamp for make

set -eu

if [ $# -lt 1 ]; then
    echo "usage: stamp.sh STAMP FILE... [-- WORD...]" >&2
    exit 2
fi
stamp=$1
shift
new="$stamp.new"
: > "$new"

# Hash the files
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    if [ ! -f "$1" ]; then
        echo "stamp: input $1 is missing" >&2
        rm -f "$new"
        exit 1
    fi
    printf '%s  %s\n' "$(sha256sum < "$1" | cut -d' ' -f1)" "$1" >> "$new"
    shift
done

# Add the words
if [ $# -gt 0 ]; then
    shift
    for word in "$@"; do
        printf 'word  %s\n' "$word" >> "$new"
    done
fi

# Keep the old stamp and its date when nothing moved, so that new file dates alone rebuild nothing.
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
    rm -f "$new"
    echo "stamp: $stamp unchanged"
else
    mv "$new" "$stamp"
    echo "stamp: $stamp updated"
fi
