#!/bin/bash
# Usage: content_stamp.sh STAMP WORDS FILES..
# Prints STAMP, which holds the hash of the words and of the files' contents.
# STAMP is written only when that hash changes, so make rebuilds on content, not dates.
set -uo pipefail

stamp=$1
words=$2
shift 2

hash=$( { printf '%s\n' "$words"; for file in "$@"; do
            printf '%s\n' "$file"
            if [ -d "$file" ]; then
                (cd "$file" && find . -type f -o -type l | LC_ALL=C sort | xargs -r sha256sum)
            elif [ -e "$file" ]; then
                sha256sum < "$file"
            else
                echo missing
            fi
        done; } | sha256sum | cut -c1-64)

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
    echo "$hash" > "$stamp"
fi
echo "$stamp"
