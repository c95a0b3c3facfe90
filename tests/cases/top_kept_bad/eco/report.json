{"inputs": {"build/eco1/fisher_dir/final.def": "3333333333333333333333333333333333333333333333333333333333333333",
            "build/fisher_dir/synth.v": "2222222222222222222222222222222222222222222222222222222222222222"}}
