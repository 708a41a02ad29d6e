#!/bin/bash
# Run-time copy of the ASAP7 platform without the withdrawn fakeram_256x64 shape.
set -euo pipefail

source_dir=${1:?usage: setup_platform.sh SOURCE_PLATFORM COPY}
copy=${2:?usage: setup_platform.sh SOURCE_PLATFORM COPY}
withdrawn=fakeram_256x64

# copy
rm -rf "$copy" "$copy.new"
mkdir -p "$(dirname "$copy")"
cp -a "$source_dir" "$copy.new"

# remove every view of the withdrawn shape
find "$copy.new" -name "$withdrawn.*" -print -delete

# Config files keep working after an edit only where a word names the shape,
# so we drop just those words and leave every other line as it is.
configs=$(grep -rIl --exclude='*.lef' --exclude='*.lib' --exclude='*.v' "$withdrawn" "$copy.new" || true)
for file in $configs; do
    echo "edited $file"
    sed -i -E "s/[^[:space:]\"']*$withdrawn[^[:space:]\"']*//g" "$file"
done

# verify against the kit
differences=$(diff -rq --no-dereference "$source_dir" "$copy.new" || true)
unexpected=$(echo "$differences" | grep -v -E "^Only in .*: $withdrawn\.[a-z.]+$|^Files .* differ$" | grep . || true)
if [ -n "$unexpected" ]; then
    echo "$unexpected"
    echo "platform copy: differences other than the withdrawn views" >&2
    exit 1
fi
edited=$(echo "$differences" | grep '^Files' | awk '{print $2}' || true)
for file in $edited; do
    changed=$(diff "$file" "${file/#$source_dir/$copy.new}" | grep '^<' | grep -v "$withdrawn" || true)
    if [ -n "$changed" ]; then
        echo "$changed"
        echo "platform copy: $file changed beyond the withdrawn name" >&2
        exit 1
    fi
done
if grep -rIq "$withdrawn" "$copy.new"; then
    echo "platform copy: $withdrawn is still named" >&2
    exit 1
fi
removed=$(echo "$differences" | grep -c '^Only in' || true)
if [ "$removed" -lt 3 ]; then
    echo "platform copy: expected the LEF, Liberty and Verilog views of $withdrawn, removed $removed" >&2
    exit 1
fi

echo "$differences"
mv "$copy.new" "$copy"
