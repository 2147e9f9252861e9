#!/bin/sh
# Content stamp of a stage's inputs

stamp=$1
shift
for file in "$@"; do
    [ -f "$file" ] || { echo "stamp: $file is missing" >&2; exit 1; }
done
digest=$(for file in "$@"; do sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
    echo "stamp: inputs of $(basename "$stamp" .sha) changed"
fi
