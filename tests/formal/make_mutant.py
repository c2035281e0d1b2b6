#!/usr/bin/env python3
import argparse
import os
import sys

RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", "index_unpack.sv")

ORIGINAL_GROUP_BLOCK = """\
    if (load) begin
      word <= head_word;
      remaining <= head_count;
      beat_group <= '0;
      elements <= load_elements;
      need <= load_need;
      fits <= 5'(head_word) + load_need <= 5'd16;
      last <= load_last;
      beat_end <= load_beat_end;
    end else if (follow) begin
      word <= following_word;
      remaining <= following_count;
      beat_group <= '0;
      elements <= follow_elements;
      need <= follow_need;
      fits <= 5'(following_word) + follow_need <= 5'd16;
      last <= follow_last;
      beat_end <= follow_beat_end;
    end else if (take && !put_done) begin
      word <= next_word;
      remaining <= next_remaining;
      beat_group <= next_beat_group;
      elements <= next_elements;
      need <= next_need;
      fits <= 5'(next_word) + next_need <= 5'd16;
      last <= next_last;
      beat_end <= next_beat_end;
    end
  end
"""

# Mutant 92 inverts the branch condition in the logic of beat_group only, as
# the tool lists it. The other registers of the block keep the condition
# follow, so beat_group is moved to a block of its own with !follow.
MUTANT_GROUP_BLOCK = ORIGINAL_GROUP_BLOCK.replace("      beat_group <= '0;\n", "").replace(
    "      beat_group <= next_beat_group;\n", "") + """
  always_ff @(posedge clk) begin
    if (load) begin
      beat_group <= '0;
    end else if (!follow) begin
      beat_group <= '0;
    end else if (take && !put_done) begin
      beat_group <= next_beat_group;
    end
  end
"""

MUTANTS = {
    # beat_end stuck at 1 where it is read
    "22": [("assign next_beat_group = beat_end ? '0 : beat_group + 1'b1;",
            "assign next_beat_group = 1'b1 ? '0 : beat_group + 1'b1;")],
    "92": [(ORIGINAL_GROUP_BLOCK, MUTANT_GROUP_BLOCK)],
    # control: the put after the head reads the head's own entry
    "1": [("assign following = put_read[1:0] + 1'b1;",
           "assign following = put_read[1:0] + 1'b0;")],
}


def patch(text, old, new):
    found = text.count(old)
    if found != 1:
        sys.exit(f"make_mutant: expected exactly one match, found {found}:\n{old}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("out_dir")
    args = parser.parse_args()

    with open(RTL) as source:
        text = source.read()

    name = f"index_unpack_m{args.mutant}"
    text = patch(text, "module index_unpack\n", f"module {name}\n")
    for old, new in MUTANTS[args.mutant]:
        text = patch(text, old, new)

    os.makedirs(args.out_dir, exist_ok=True)
    path = os.path.join(args.out_dir, f"{name}.sv")
    with open(path, "w") as out:
        out.write(text)
    print(path)


if __name__ == "__main__":
    main()
