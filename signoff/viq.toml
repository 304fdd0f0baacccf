include = "signoff/viq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/viq/base/1_2_yosys.v"
odb = "build/flow/results/asap7/viq/eco/6_final.odb"
gds = "build/flow/results/asap7/viq/eco/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/viq.sdc"]
vars = { VIQ_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/viq.sdc"]
vars = { VIQ_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched after placement"

[[allow]]
what = "unread_input"
reason = "slot bits 126:101 are reserved, must be zero and are ignored (Coolabah-VIQ interface, section Dispatch slot)"
names = [
  "disp_slot0[101]",
  "disp_slot0[102]",
  "disp_slot0[103]",
  "disp_slot0[104]",
  "disp_slot0[105]",
  "disp_slot0[106]",
  "disp_slot0[107]",
  "disp_slot0[108]",
  "disp_slot0[109]",
  "disp_slot0[110]",
  "disp_slot0[111]",
  "disp_slot0[112]",
  "disp_slot0[113]",
  "disp_slot0[114]",
  "disp_slot0[115]",
  "disp_slot0[116]",
  "disp_slot0[117]",
  "disp_slot0[118]",
  "disp_slot0[119]",
  "disp_slot0[120]",
  "disp_slot0[121]",
  "disp_slot0[122]",
  "disp_slot0[123]",
  "disp_slot0[124]",
  "disp_slot0[125]",
  "disp_slot0[126]",
  "disp_slot1[101]",
  "disp_slot1[102]",
  "disp_slot1[103]",
  "disp_slot1[104]",
  "disp_slot1[105]",
  "disp_slot1[106]",
  "disp_slot1[107]",
  "disp_slot1[108]",
  "disp_slot1[109]",
  "disp_slot1[110]",
  "disp_slot1[111]",
  "disp_slot1[112]",
  "disp_slot1[113]",
  "disp_slot1[114]",
  "disp_slot1[115]",
  "disp_slot1[116]",
  "disp_slot1[117]",
  "disp_slot1[118]",
  "disp_slot1[119]",
  "disp_slot1[120]",
  "disp_slot1[121]",
  "disp_slot1[122]",
  "disp_slot1[123]",
  "disp_slot1[124]",
  "disp_slot1[125]",
  "disp_slot1[126]",
]

[[allow]]
what = "constant_output"
reason = "no register is wider than 48 bits, so reply bits 63:48 are always zero (Coolabah-VIQ interface, section Configuration registers)"
names = [
  "status_data[48]",
  "status_data[49]",
  "status_data[50]",
  "status_data[51]",
  "status_data[52]",
  "status_data[53]",
  "status_data[54]",
  "status_data[55]",
  "status_data[56]",
  "status_data[57]",
  "status_data[58]",
  "status_data[59]",
  "status_data[60]",
  "status_data[61]",
  "status_data[62]",
  "status_data[63]",
]
