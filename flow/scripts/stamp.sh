#!/bin/sh
# Rewrites the stamp file only when the content of the listed files changes, so make reruns a
# stage on changed content and never on a changed date alone. A missing input stops the build.
stamp=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        exit 1
    fi
done
# Names are taken relative to the checkout, so a clone in another folder reuses a build cache.
digest=$(for file in "$@"; do printf '%s ' "${file#"$PWD"/}"; sha256sum < "$file"; done | sha256sum)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
    echo "$digest" > "$stamp"
fi
