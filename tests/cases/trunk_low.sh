set -eo pipefail
net=$(sed -n 2p "$2")
test -n "$net"
sed -e "/^    - $net /,/;\$/s/ M6 / M4 /" "$1"
