#!/bin/sh
# stands in for the netlist bench's build: its bench prints a window and writes an empty dump
while [ $# -gt 0 ]; do
  case "$1" in
    --Mdir) shift; folder="$1" ;;
  esac
  shift
done
mkdir -p "$folder"
cat > "$folder/olomao_tb" <<'BENCH'
#!/bin/sh
for word in "$@"; do
  case "$word" in
    +power_dump=*) : > "${word#+power_dump=}" ;;
  esac
done
echo "power window"
BENCH
chmod +x "$folder/olomao_tb"
