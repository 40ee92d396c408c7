2db54508dd5322ccfe37fb95caae616118e5ae423cf616e310dacd5b253e72cc  release 2.0 final DEF (commit 55505f2)
