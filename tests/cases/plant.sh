set -eo pipefail
built=$1
damaged=$2
if cmp -s "$built" "$damaged"; then
    echo "plant: $damaged equals $built, so no fault is planted" >&2
    exit 1
fi

# The damaged file takes the built one's time, so that make rebuilds nothing from it.
touch -r "$built" "$damaged"
mv "$damaged" "$built"
