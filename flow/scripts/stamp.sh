#!/bin/sh
# usage: stamp.sh STAMP FILE...
# Writes a hash of the files' names and contents into STAMP, and touches it only when the hash
# changed, so that make rebuilds on new content and never on the new dates of a fresh checkout.
set -e

stamp=$1
shift

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: $file is missing" >&2
        exit 1
    fi
done

hash=$(for file in "$@"; do printf '%s\n' "$file"; sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$hash" > "$stamp"
